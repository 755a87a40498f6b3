// Slice statistics counters
module hhd_slice_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hash_marker,
  input  logic        pair_strobe,
  input  logic        sample_strobe,
  input  logic        bitarray_marker,
  input  logic        flip_strobe,
  input  logic        table_marker,
  input  logic        capture_strobe,
  input  logic        replace_strobe,
  input  logic        lost_strobe,
  input  logic        report_strobe,
  input  logic        recovery_done,
  input  logic [2:0]  stat_sel,
  output logic [31:0] stat_value,
  input  logic        scan_en);

  // Running counts of the current window
  logic [31:0] pairs_running;
  logic [31:0] sampled_running;
  logic [31:0] flips_running;
  logic [31:0] captures_running;
  logic [31:0] replacements_running;
  logic [31:0] lost_running;
  logic [31:0] reports_running;

  // Restart a count from this cycle's event as its marker passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_running <= '0;
      sampled_running <= '0;
      flips_running <= '0;
      captures_running <= '0;
      replacements_running <= '0;
      lost_running <= '0;
      reports_running <= '0;
    end else begin
      pairs_running <= (hash_marker ? 32'd0 : pairs_running) + 32'(pair_strobe);
      sampled_running <= (hash_marker ? 32'd0 : sampled_running) + 32'(sample_strobe);
      flips_running <= (bitarray_marker ? 32'd0 : flips_running) + 32'(flip_strobe);
      captures_running <= (table_marker ? 32'd0 : captures_running) + 32'(capture_strobe);
      replacements_running <= (table_marker ? 32'd0 : replacements_running) + 32'(replace_strobe);
      lost_running <= (table_marker ? 32'd0 : lost_running) + 32'(lost_strobe);
      reports_running <= (recovery_done ? 32'd0 : reports_running) + 32'(report_strobe);
    end
  end

  // Figures of the last window, one gated group per marker
  logic        hash_clk;
  logic        bitarray_clk;
  logic        table_clk;
  logic        report_clk;
  logic [31:0] pairs_shown;
  logic [31:0] sampled_shown;
  logic [31:0] windows_ended;
  logic [31:0] flips_shown;
  logic [31:0] captures_shown;
  logic [31:0] replacements_shown;
  logic [31:0] lost_shown;
  logic [31:0] reports_shown;

  hhd_clock_gate u_hash_gate (
    .clk        (clk),
    .enable     (hash_marker || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hash_clk));

  always_ff @(posedge hash_clk) begin
    if (!rst_n) begin
      pairs_shown <= '0;
      sampled_shown <= '0;
      windows_ended <= '0;
    end else begin
      pairs_shown <= pairs_running;
      sampled_shown <= sampled_running;
      windows_ended <= windows_ended + 32'd1;
    end
  end

  hhd_clock_gate u_bitarray_gate (
    .clk        (clk),
    .enable     (bitarray_marker || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bitarray_clk));

  always_ff @(posedge bitarray_clk) begin
    if (!rst_n) begin
      flips_shown <= '0;
    end else begin
      flips_shown <= flips_running;
    end
  end

  hhd_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_marker || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_clk));

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      captures_shown <= '0;
      replacements_shown <= '0;
      lost_shown <= '0;
    end else begin
      captures_shown <= captures_running;
      replacements_shown <= replacements_running;
      lost_shown <= lost_running;
    end
  end

  hhd_clock_gate u_report_gate (
    .clk        (clk),
    .enable     (recovery_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (report_clk));

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      reports_shown <= '0;
    end else begin
      reports_shown <= reports_running;
    end
  end

  // Select and register the read value
  logic [2:0]  select_q;
  logic [31:0] selected;

  always_comb begin
    case (select_q)
      3'd0: selected = pairs_shown;
      3'd1: selected = sampled_shown;
      3'd2: selected = flips_shown;
      3'd3: selected = captures_shown;
      3'd4: selected = replacements_shown;
      3'd5: selected = lost_shown;
      3'd6: selected = reports_shown;
      default: selected = windows_ended;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      stat_value <= '0;
    end else begin
      select_q <= stat_sel;
      stat_value <= selected;
    end
  end

endmodule
