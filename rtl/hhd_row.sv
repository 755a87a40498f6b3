// Sketch row read-modify-write

module hhd_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_window,
  input  logic [8:0]  in_index,
  input  logic [15:0] modify_weight,
  output logic [8:0]  index,
  output logic [15:0] value
);

  localparam int WORDS = 128;
  localparam int GROUP_WORDS = 16;
  localparam int GROUPS = WORDS / GROUP_WORDS;

  // Pipeline registers
  logic        read_valid;
  logic        read_window;
  logic [8:0]  read_index;
  logic        read_word_valid;
  logic        read_hit_write;
  logic        read_hit_written;
  logic        read_hit_modify;
  logic        modify_valid;
  logic        modify_window;
  logic [8:0]  modify_index;
  logic [63:0] modify_base;
  logic [15:0] modify_bucket;
  logic        modify_forward;
  logic        write_valid;
  logic        write_window;
  logic [63:0] write_word;
  logic [63:0] written_word;

  // Word valid flops and the window they belong to
  logic [WORDS-1:0] word_valid;
  logic             valid_window;

  // SRAM
  logic [63:0] stored_data;

  hhd_sram_2p u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (in_valid),
    .rd_addr   (in_index[8:2]),
    .rd_data   (stored_data),
    .wr_en     (write_valid),
    .wr_addr   (index[8:2]),
    .wr_data   (write_word),
    .wr_mask   ({64{1'b1}})
  );

  // Address stage
  // The three operations ahead each move one stage on by the read stage, so
  // the comparisons are made here against their next places. The operation
  // that carries the marker ignores the valid flops, which are cleared only
  // as it leaves this stage.
  logic next_hit_write;
  logic next_hit_written;
  logic next_hit_modify;

  assign next_hit_write = modify_valid && modify_index[8:2] == in_index[8:2]
                          && modify_window == in_window;
  assign next_hit_written = write_valid && index[8:2] == in_index[8:2]
                            && write_window == in_window;
  assign next_hit_modify = read_valid && read_index[8:2] == in_index[8:2]
                           && read_window == in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_window <= 1'b0;
      read_index <= '0;
      read_word_valid <= 1'b0;
      read_hit_write <= 1'b0;
      read_hit_written <= 1'b0;
      read_hit_modify <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_window <= in_window;
      read_index <= in_index;
      read_word_valid <= in_valid && !in_marker && word_valid[in_index[8:2]];
      read_hit_write <= next_hit_write;
      read_hit_written <= next_hit_written;
      read_hit_modify <= next_hit_modify;
    end
  end

  // Read stage
  // The read was sampled at the edge that also took the write of the operation
  // two ahead, and before the write of the next one, so both are forwarded here.
  // The operation just ahead is forwarded in the modify stage.
  logic [63:0] read_word;

  always_comb begin
    if (read_hit_write) begin
      read_word = write_word;
    end else if (read_hit_written) begin
      read_word = written_word;
    end else if (read_word_valid) begin
      read_word = stored_data;
    end else begin
      read_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      modify_window <= 1'b0;
      modify_index <= '0;
      modify_base <= '0;
      modify_bucket <= '0;
      modify_forward <= 1'b0;
    end else begin
      modify_valid <= read_valid;
      modify_window <= read_window;
      modify_index <= read_index;
      modify_base <= read_word;
      modify_bucket <= read_word[16*read_index[1:0] +: 16];
      modify_forward <= read_hit_modify;
    end
  end

  // Modify stage
  // Back-to-back flips of one source make this a one-cycle loop through the
  // write register. The bucket of the read word is picked in the read stage, so
  // the loop holds only the forward mux, the add and the lane insert.
  logic [63:0] current_word;
  logic [15:0] bucket;
  logic [16:0] sum;
  logic [15:0] saturated;
  logic [63:0] updated_word;

  assign current_word = modify_forward ? write_word : modify_base;
  assign bucket = modify_forward ? write_word[16*modify_index[1:0] +: 16] : modify_bucket;
  assign sum = {1'b0, bucket} + {1'b0, modify_weight};
  assign saturated = sum[16] ? 16'hFFFF : sum[15:0];

  // Insert the sum with a fixed select per lane. A part-select at a variable
  // base becomes a negative shift in the flattened netlist, which Verilator
  // reads as lane 0 for every index.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (modify_index[1:0] == 2'(lane)) begin
        updated_word[16*lane +: 16] = saturated;
      end else begin
        updated_word[16*lane +: 16] = current_word[16*lane +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_window <= 1'b0;
      write_word <= '0;
      index <= '0;
      value <= '0;
    end else begin
      write_valid <= modify_valid;
      write_window <= modify_window;
      write_word <= updated_word;
      index <= modify_index;
      value <= saturated;
    end
  end

  // Keep the last written word for the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_word <= '0;
    end else begin
      written_word <= write_word;
    end
  end

  // Valid flops
  // An old-window write still reaches the SRAM but sets no valid flop. The
  // flops are clocked in groups of 16 words, because each group changes rarely.
  logic valid_clear;
  logic valid_set;

  assign valid_clear = in_marker;
  assign valid_set = write_valid && write_window == valid_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_window <= 1'b0;
    end else begin
      valid_window <= valid_window ^ in_marker;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_valid
    logic                   group_enable;
    logic                   group_clk;
    logic [GROUP_WORDS-1:0] group_valid;

    assign group_enable = !rst_n || valid_clear || (valid_set && index[8:6] == 3'(group));

    hhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int word = 0; word < GROUP_WORDS; word++) begin
        if (!rst_n || valid_clear) begin
          group_valid[word] <= 1'b0;
        end else if (valid_set && index[5:2] == 4'(word)) begin
          group_valid[word] <= 1'b1;
        end
      end
    end

    assign word_valid[group*GROUP_WORDS +: GROUP_WORDS] = group_valid;
  end

endmodule
