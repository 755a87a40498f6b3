// Report merge

module hhd_merge #(
  parameter int SLICES = 4,
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [SLICES-1:0]    rep_valid,
  output logic [SLICES-1:0]    rep_ready,
  input  logic [SLICES*32-1:0] rep_key,
  input  logic [SLICES*16-1:0] rep_est,
  input  logic [SLICES-1:0]    rep_last,
  output logic                 packet_valid,
  output logic                 packet_header,
  output logic [63:0]          packet_data
);

  typedef struct packed {
    logic [15:0] estimate;
    logic [1:0]  slice;
    logic [31:0] key;
  } report_t;

  // Two-entry buffer per slice
  // rep_ready comes from a register, so a buffer that has one beat may still
  // take one more in the cycle its ready falls.
  logic [SLICES-1:0] buffer_nonempty;
  logic [SLICES-1:0] buffer_pop;
  report_t           buffer_head [SLICES];
  logic [SLICES-1:0] buffer_head_last;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer
    logic [1:0] count;
    logic [1:0] count_next;
    logic       ready;
    logic       push;
    report_t    slot0;
    report_t    slot1;
    logic       slot0_last;
    logic       slot1_last;
    report_t    incoming;

    assign incoming.estimate = rep_est[slice*16 +: 16];
    assign incoming.slice = 2'(slice);
    assign incoming.key = rep_key[slice*32 +: 32];
    assign push = rep_valid[slice] & ready;
    assign count_next = count + {1'b0, push} - {1'b0, buffer_pop[slice]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        ready <= 1'b0;
        slot0 <= '0;
        slot1 <= '0;
        slot0_last <= 1'b0;
        slot1_last <= 1'b0;
      end else begin
        count <= count_next;
        ready <= count_next < 2'd2;
        if (buffer_pop[slice]) begin
          slot0 <= (count == 2'd2) ? slot1 : incoming;
          slot0_last <= (count == 2'd2) ? slot1_last : rep_last[slice];
        end else if (count == 2'd0) begin
          slot0 <= incoming;
          slot0_last <= rep_last[slice];
        end
        if (push && (count_next == 2'd2)) begin
          slot1 <= incoming;
          slot1_last <= rep_last[slice];
        end
      end
    end

    assign rep_ready[slice] = ready;
    assign buffer_nonempty[slice] = count != 2'd0;
    assign buffer_head[slice] = slot0;
    assign buffer_head_last[slice] = slot0_last;
  end

  // Merge states
  typedef enum logic [1:0] {
    PICK,
    COMPARE,
    INSERT,
    WRITE
  } state_t;

  state_t state;

  // Round-robin pick among slices that have not ended the window
  logic [SLICES-1:0] done;
  logic [SLICES-1:0] eligible;
  logic [1:0]        last_grant;
  logic [1:0]        grant;
  logic              grant_valid;

  assign eligible = buffer_nonempty & ~done;

  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (eligible[2'(last_grant + 2'(offset))]) begin
        grant = 2'(last_grant + 2'(offset));
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    buffer_pop = '0;
    if (state == PICK && grant_valid) begin
      buffer_pop[grant] = 1'b1;
    end
  end

  // Sorted array, largest first
  // An entry ranks ahead by estimate, then by the lower slice number, then by
  // the lower key. The fields are compared in halves of at most 16 bits in
  // one cycle and joined in the next, when the array moves.
  report_t            candidate;
  report_t            array [ENTRIES];
  logic [ENTRIES-1:0] array_valid;
  logic [ENTRIES-1:0] estimate_ahead;
  logic [ENTRIES-1:0] estimate_equal;
  logic [ENTRIES-1:0] slice_ahead;
  logic [ENTRIES-1:0] slice_equal;
  logic [ENTRIES-1:0] key_high_ahead;
  logic [ENTRIES-1:0] key_high_equal;
  logic [ENTRIES-1:0] key_low_ahead;
  logic [ENTRIES-1:0] ahead;
  logic [5:0]         count;
  logic [5:0]         sent;
  logic [15:0]        window_number;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_compare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        estimate_ahead[index] <= 1'b0;
        estimate_equal[index] <= 1'b0;
        slice_ahead[index] <= 1'b0;
        slice_equal[index] <= 1'b0;
        key_high_ahead[index] <= 1'b0;
        key_high_equal[index] <= 1'b0;
        key_low_ahead[index] <= 1'b0;
      end else if (state == COMPARE) begin
        estimate_ahead[index] <= array_valid[index] && array[index].estimate > candidate.estimate;
        estimate_equal[index] <= array_valid[index] && array[index].estimate == candidate.estimate;
        slice_ahead[index] <= array[index].slice < candidate.slice;
        slice_equal[index] <= array[index].slice == candidate.slice;
        key_high_ahead[index] <= array[index].key[31:16] < candidate.key[31:16];
        key_high_equal[index] <= array[index].key[31:16] == candidate.key[31:16];
        key_low_ahead[index] <= array[index].key[15:0] < candidate.key[15:0];
      end
    end

    assign ahead[index] = estimate_ahead[index]
                          || (estimate_equal[index]
                              && (slice_ahead[index]
                                  || (slice_equal[index]
                                      && (key_high_ahead[index]
                                          || (key_high_equal[index] && key_low_ahead[index])))));
  end

  // Open the array clock only while it changes
  logic array_enable;
  logic array_clk;
  logic insert;

  assign insert = state == INSERT && !ahead[ENTRIES - 1];
  assign array_enable = !rst_n || insert || state == WRITE;

  hhd_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  for (genvar index = 0; index < ENTRIES; index++) begin : g_array
    always_ff @(posedge array_clk) begin
      if (!rst_n) begin
        array[index] <= '0;
        array_valid[index] <= 1'b0;
      end else if (state == WRITE) begin
        if (index == ENTRIES - 1) begin
          array[index] <= '0;
          array_valid[index] <= 1'b0;
        end else begin
          array[index] <= array[index + 1];
          array_valid[index] <= array_valid[index + 1];
        end
      end else if (!ahead[index]) begin
        if (index == 0) begin
          array[index] <= candidate;
          array_valid[index] <= 1'b1;
        end else if (ahead[index - 1]) begin
          array[index] <= candidate;
          array_valid[index] <= 1'b1;
        end else begin
          array[index] <= array[index - 1];
          array_valid[index] <= array_valid[index - 1];
        end
      end
    end
  end

  // Sequence the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PICK;
      done <= '0;
      last_grant <= 2'(SLICES - 1);
      candidate <= '0;
      count <= '0;
      sent <= '0;
      window_number <= '0;
      packet_valid <= 1'b0;
      packet_header <= 1'b0;
      packet_data <= '0;
    end else begin
      packet_valid <= 1'b0;
      packet_header <= 1'b0;
      case (state)
        PICK: begin
          if (done == '1) begin
            state <= WRITE;
            sent <= '0;
            packet_valid <= 1'b1;
            packet_header <= 1'b1;
            packet_data <= {window_number, 2'b00, count, 40'd0};
          end else if (grant_valid) begin
            last_grant <= grant;
            if (buffer_head_last[grant]) begin
              done[grant] <= 1'b1;
            end else begin
              candidate <= buffer_head[grant];
              state <= COMPARE;
            end
          end
        end
        COMPARE: begin
          state <= INSERT;
        end
        INSERT: begin
          if (insert && count != 6'(ENTRIES)) begin
            count <= count + 6'd1;
          end
          state <= PICK;
        end
        WRITE: begin
          if (sent == count) begin
            state <= PICK;
            done <= '0;
            count <= '0;
            window_number <= window_number + 16'd1;
          end else begin
            sent <= sent + 6'd1;
            packet_valid <= 1'b1;
            packet_data <= {array[0].key, array[0].estimate, 14'd0, array[0].slice};
          end
        end
        default: begin
          state <= PICK;
        end
      endcase
    end
  end

endmodule
