// Descriptor ingress

module hhd_ingress #(
  parameter int PAIR_STAGES = 2
) (
  input  logic        clk_parser,
  input  logic        parser_rst_n,
  input  logic        desc_valid,
  input  logic [64:0] desc_data,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        pair_valid,
  output logic [31:0] pair_src,
  output logic [31:0] pair_dst,
  output logic [31:0] parity_errors,
  output logic [31:0] overflows
);

  localparam int DEPTH = 16;

  // Cross the resets
  // Each side is also held by the other side's own reset, never by the other
  // side's combined one, which would hold both in reset for good. The core side
  // sends its pipelined reset, which rises only after its read pointer has been
  // cleared for several cycles, so the write side never syncs a pointer jump.
  logic core_request_n;
  logic core_view_n;
  logic parser_request_n;
  logic parser_view_n;
  logic write_rst_n;
  logic read_rst_n;

  assign core_request_n = (core_rst_async_n & core_rst_n) | test_mode;
  assign parser_request_n = parser_rst_n | test_mode;

  hhd_reset_sync u_core_reset_sync (
    .clk       (clk_parser),
    .test_mode (test_mode),
    .rst_in_n  (core_request_n),
    .rst_out_n (core_view_n)
  );

  hhd_reset_sync u_parser_reset_sync (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (parser_request_n),
    .rst_out_n (parser_view_n)
  );

  // Register each side's reset next to its logic
  always_ff @(posedge clk_parser) begin
    if (!parser_rst_n || !core_view_n) begin
      write_rst_n <= 1'b0;
    end else begin
      write_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !parser_view_n) begin
      read_rst_n <= 1'b0;
    end else begin
      read_rst_n <= 1'b1;
    end
  end

  // Capture at the pins
  logic        in_valid;
  logic [64:0] in_data;

  always_ff @(posedge clk_parser) begin
    if (!write_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= desc_valid;
      in_data <= desc_data;
    end
  end

  // Check even parity over all 65 bits
  logic parity_bad;

  assign parity_bad = ^in_data;

  // Write pointer and full flag
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_sent;
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       write;

  hhd_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk (clk_parser),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write = in_valid & ~full;
  assign write_pointer_next = write_pointer + {4'd0, write};

  // Register the write with its entry select
  // The entry gates take their enables straight from these registers. The
  // pointer sent to the core side moves in the cycle the entry is written.
  // In reset every select is set, so the entries clear on the next edge.
  logic [DEPTH-1:0] write_select;
  logic [64:0]      write_word;

  always_ff @(posedge clk_parser) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_sent <= '0;
      write_select <= '1;
      write_word <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      write_gray_sent <= write_gray;
      for (int index = 0; index < DEPTH; index++) begin
        write_select[index] <= write && write_pointer[3:0] == 4'(index);
      end
      write_word <= {parity_bad, in_data[63:0]};
    end
  end

  // FIFO entries, one clock gate each
  logic [64:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    hhd_clock_gate u_gate (
      .clk         (clk_parser),
      .enable      (write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= write_word;
      end
    end

    assign entry[index] = word;
  end

  // Count overflows on the parser clock and send them as Gray code
  // The count moves by at most one per cycle, so the registered Gray copy
  // changes one bit at a time.
  logic [31:0] overflow_count;
  logic [31:0] overflow_gray;

  always_ff @(posedge clk_parser) begin
    if (!write_rst_n) begin
      overflow_count <= '0;
      overflow_gray <= '0;
    end else begin
      overflow_count <= overflow_count + {31'd0, in_valid & full};
      overflow_gray <= overflow_count ^ (overflow_count >> 1);
    end
  end

  // Read pointer and empty flag
  logic [4:0] write_gray_synced;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic       empty;
  logic       read;

  hhd_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray_sent),
    .q   (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign read = !empty;
  assign read_pointer_next = read_pointer + {4'd0, read};

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Read one entry per cycle
  // The entry was written at least two core cycles before its pointer arrived here.
  logic [64:0] read_word;
  logic        head_valid;
  logic [63:0] head_data;

  assign read_word = entry[read_pointer[3:0]];

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else begin
      head_valid <= read & ~read_word[64];
      head_data <= read_word[63:0];
    end
  end

  // Count flagged entries on the core clock
  // Only the core reset clears the count, because a parser reset leaves the
  // core domain's counters running.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      parity_errors <= '0;
    end else if (read_rst_n && read && read_word[64]) begin
      parity_errors <= parity_errors + 32'd1;
    end
  end

  // Bring the overflow count across
  logic [31:0] overflow_gray_synced;
  logic [31:0] overflow_binary;

  hhd_sync #(
    .WIDTH (32)
  ) u_overflow_sync (
    .clk (clk_core),
    .d   (overflow_gray),
    .q   (overflow_gray_synced)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_gray
    assign overflow_binary[bit_index] = ^overflow_gray_synced[31:bit_index];
  end

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      overflows <= '0;
    end else begin
      overflows <= overflow_binary;
    end
  end

  // Pipeline the pair up the spine
  logic        stage_valid [PAIR_STAGES + 1];
  logic [63:0] stage_data [PAIR_STAGES + 1];

  assign stage_valid[0] = head_valid;
  assign stage_data[0] = head_data;

  for (genvar stage = 1; stage <= PAIR_STAGES; stage++) begin : g_stage
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        stage_valid[stage] <= 1'b0;
        stage_data[stage] <= '0;
      end else begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_data[stage] <= stage_data[stage - 1];
      end
    end
  end

  assign pair_valid = stage_valid[PAIR_STAGES];
  assign pair_src = stage_data[PAIR_STAGES][63:32];
  assign pair_dst = stage_data[PAIR_STAGES][31:0];

endmodule
