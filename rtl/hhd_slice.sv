// Port slice

module hhd_slice #(
  parameter int ROWS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [31:0] pair_src,
  input  logic [31:0] pair_dst,
  input  logic        win_tick,
  input  logic [15:0] cfg_sample,
  input  logic [15:0] cfg_capture,
  input  logic [15:0] cfg_report,
  output logic        rep_valid,
  input  logic        rep_ready,
  output logic [31:0] rep_key,
  output logic [15:0] rep_est,
  output logic        rep_last,
  input  logic [2:0]  stat_sel,
  output logic [31:0] stat_value,
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in layout, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Pin registers
  // The reset is registered like every other input and reaches the slice one
  // cycle after the pin, except for the pair's pin registers. scan_en and
  // test_mode are not registered, because each must act on every flop and
  // SRAM in the cycle it changes.
  logic        reset_n;
  logic [15:0] capture_threshold;
  logic [15:0] report_threshold;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Sample the thresholds in reset too
  // The first window after reset starts without a marker, so the candidate table
  // takes the values that the spine drives during reset.
  always_ff @(posedge clk) begin
    capture_threshold <= cfg_capture;
    report_threshold <= cfg_report;
  end

  // Tie the scan outputs until the chains exist
  assign scan_out = '0;

  // Hashes, cycles 1 to 4
  logic              pair_strobe;
  logic              sample_valid;
  logic              hash_marker;
  logic              hash_window;
  logic [8:0]        hash_map;
  logic [5:0]        hash_bit;
  logic [31:0]       hash_key;
  logic [ROWS*9-1:0] hash_row_index;

  hhd_slice_hash #(
    .ROWS (ROWS)
  ) u_hash (
    .clk          (clk),
    .pin_rst_n    (rst_n),
    .rst_n        (reset_n),
    .pair_valid   (pair_valid),
    .pair_src     (pair_src),
    .pair_dst     (pair_dst),
    .win_tick     (win_tick),
    .cfg_sample   (cfg_sample),
    .pair_strobe  (pair_strobe),
    .sample_valid (sample_valid),
    .marker       (hash_marker),
    .window       (hash_window),
    .map          (hash_map),
    .bit_index    (hash_bit),
    .key          (hash_key),
    .row_index    (hash_row_index)
  );

  // Bit array, cycles 4 to 7
  logic       flip;
  logic [6:0] zeros;
  logic       bitarray_marker;
  logic       bitarray_window;

  hhd_bitarray u_bitarray (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_valid  (sample_valid),
    .in_marker (hash_marker),
    .in_window (hash_window),
    .in_map    (hash_map),
    .in_bit    (hash_bit),
    .flip      (flip),
    .zeros     (zeros),
    .marker    (bitarray_marker),
    .window    (bitarray_window)
  );

  // Carry the row indexes to cycle 7 and the key to cycle 10
  localparam int INDEX_STAGES = 3;
  localparam int KEY_STAGES = 6;

  logic [ROWS*9-1:0] index_pipe [INDEX_STAGES];
  logic [31:0]       key_pipe [KEY_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_pipe <= '{default: '0};
      key_pipe <= '{default: '0};
    end else begin
      index_pipe[0] <= hash_row_index;
      for (int stage = 1; stage < INDEX_STAGES; stage++) begin
        index_pipe[stage] <= index_pipe[stage-1];
      end
      key_pipe[0] <= hash_key;
      for (int stage = 1; stage < KEY_STAGES; stage++) begin
        key_pipe[stage] <= key_pipe[stage-1];
      end
    end
  end

  // Carry the flip and the marker to cycle 10
  localparam int FLIP_STAGES = 3;

  logic [FLIP_STAGES-1:0] flip_pipe;
  logic [FLIP_STAGES-1:0] marker_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flip_pipe <= '0;
      marker_pipe <= '0;
    end else begin
      flip_pipe <= {flip_pipe[FLIP_STAGES-2:0], flip};
      marker_pipe <= {marker_pipe[FLIP_STAGES-2:0], bitarray_marker};
    end
  end

  // Weight, ready at cycle 9 for the rows' modify stage
  logic [6:0]  weight_zeros;
  logic [15:0] weight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_zeros <= '0;
    end else begin
      weight_zeros <= zeros;
    end
  end

  hhd_weight u_weight (
    .clk    (clk),
    .rst_n  (reset_n),
    .zeros  (weight_zeros),
    .weight (weight)
  );

  // Sketch rows, cycles 7 to 10
  logic [ROWS*9-1:0]  flip_index;
  logic [ROWS*16-1:0] flip_value;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    hhd_row u_row (
      .clk           (clk),
      .rst_n         (reset_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .in_valid      (flip),
      .in_marker     (bitarray_marker),
      .in_window     (bitarray_window),
      .in_index      (index_pipe[INDEX_STAGES-1][9*row +: 9]),
      .modify_weight (weight),
      .index         (flip_index[9*row +: 9]),
      .value         (flip_value[16*row +: 16])
    );
  end

  // Candidate table, flips from cycle 10
  logic        frozen_ready;
  logic        frozen_heavy;
  logic [31:0] frozen_key;
  logic [15:0] frozen_estimate;
  logic [4:0]  frozen_select;
  logic        capture_strobe;
  logic        replace_strobe;
  logic        lost_strobe;
  logic        table_marker;

  hhd_candidates #(
    .ROWS (ROWS)
  ) u_candidates (
    .clk             (clk),
    .rst_n           (reset_n),
    .flip_valid      (flip_pipe[FLIP_STAGES-1]),
    .flip_marker     (marker_pipe[FLIP_STAGES-1]),
    .flip_key        (key_pipe[KEY_STAGES-1]),
    .flip_index      (flip_index),
    .flip_value      (flip_value),
    .cfg_capture     (capture_threshold),
    .cfg_report      (report_threshold),
    .frozen_select   (frozen_select),
    .frozen_ready    (frozen_ready),
    .frozen_heavy    (frozen_heavy),
    .frozen_key      (frozen_key),
    .frozen_estimate (frozen_estimate),
    .capture_strobe  (capture_strobe),
    .replace_strobe  (replace_strobe),
    .lost_strobe     (lost_strobe),
    .table_marker    (table_marker),
    .scan_en         (scan_en)
  );

  // Recovery and report port
  logic report_strobe;
  logic recovery_done;

  hhd_recovery u_recovery (
    .clk             (clk),
    .rst_n           (reset_n),
    .frozen_ready    (frozen_ready),
    .frozen_heavy    (frozen_heavy),
    .frozen_key      (frozen_key),
    .frozen_estimate (frozen_estimate),
    .frozen_select   (frozen_select),
    .rep_valid       (rep_valid),
    .rep_ready       (rep_ready),
    .rep_key         (rep_key),
    .rep_est         (rep_est),
    .rep_last        (rep_last),
    .report_strobe   (report_strobe),
    .recovery_done   (recovery_done)
  );

  // Statistics
  hhd_slice_stats u_stats (
    .clk             (clk),
    .rst_n           (reset_n),
    .hash_marker     (hash_marker),
    .pair_strobe     (pair_strobe),
    .sample_strobe   (sample_valid),
    .bitarray_marker (bitarray_marker),
    .flip_strobe     (flip),
    .table_marker    (table_marker),
    .capture_strobe  (capture_strobe),
    .replace_strobe  (replace_strobe),
    .lost_strobe     (lost_strobe),
    .report_strobe   (report_strobe),
    .recovery_done   (recovery_done),
    .stat_sel        (stat_sel),
    .stat_value      (stat_value),
    .scan_en         (scan_en)
  );

endmodule
