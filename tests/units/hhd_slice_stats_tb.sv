// Slice statistics unit testbench

`timescale 1ns / 1ps

module hhd_slice_stats_tb;

  localparam int READ_LATENCY = 2;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hash_marker = 1'b0;
  logic        pair_strobe = 1'b0;
  logic        sample_strobe = 1'b0;
  logic        bitarray_marker = 1'b0;
  logic        flip_strobe = 1'b0;
  logic        table_marker = 1'b0;
  logic        capture_strobe = 1'b0;
  logic        replace_strobe = 1'b0;
  logic        lost_strobe = 1'b0;
  logic        report_strobe = 1'b0;
  logic        recovery_done = 1'b0;
  logic [2:0]  stat_sel = '0;
  logic [31:0] stat_value;

  hhd_slice_stats dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hash_marker    (hash_marker),
    .pair_strobe    (pair_strobe),
    .sample_strobe  (sample_strobe),
    .bitarray_marker(bitarray_marker),
    .flip_strobe    (flip_strobe),
    .table_marker   (table_marker),
    .capture_strobe (capture_strobe),
    .replace_strobe (replace_strobe),
    .lost_strobe    (lost_strobe),
    .report_strobe  (report_strobe),
    .recovery_done  (recovery_done),
    .stat_sel       (stat_sel),
    .stat_value     (stat_value),
    .scan_en        (1'b0));

  always #0.5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("ERROR at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Counter model: running counts and the figures shown
  logic [31:0] running [7];
  logic [31:0] shown [8];
  logic [31:0] expected_value [$];

  // Count one event into a running count, restarting it at its marker
  function automatic void count(int counter, bit marker, bit event_seen);
    if (marker) begin
      shown[counter] = running[counter];
      running[counter] = 32'(event_seen);
    end else begin
      running[counter] += 32'(event_seen);
    end
  endfunction

  task automatic drive(int marker_percent);
    bit hash_mark = $urandom_range(0, 999) < marker_percent;
    bit bitarray_mark = $urandom_range(0, 999) < marker_percent;
    bit table_mark = $urandom_range(0, 999) < marker_percent;
    bit pair = $urandom_range(0, 9) < 8;
    bit sample = pair && $urandom_range(0, 9) < 6;
    bit flip = $urandom_range(0, 9) < 4;
    bit lost = $urandom_range(0, 9) < 1;
    bit capture = !lost && $urandom_range(0, 9) < 2;
    bit replace = capture && $urandom_range(0, 1) == 1;
    bit done = $urandom_range(0, 999) < 20;
    bit report = !done && $urandom_range(0, 9) < 3;
    logic [2:0] select = 3'($urandom_range(0, 7));

    hash_marker <= hash_mark;
    pair_strobe <= pair;
    sample_strobe <= sample;
    bitarray_marker <= bitarray_mark;
    flip_strobe <= flip;
    table_marker <= table_mark;
    capture_strobe <= capture;
    replace_strobe <= replace;
    lost_strobe <= lost;
    report_strobe <= report;
    recovery_done <= done;
    stat_sel <= select;

    count(0, hash_mark, pair);
    count(1, hash_mark, sample);
    count(2, bitarray_mark, flip);
    count(3, table_mark, capture);
    count(4, table_mark, replace);
    count(5, table_mark, lost);
    if (done) begin
      shown[6] = running[6];
      running[6] = 0;
    end else begin
      running[6] += 32'(report);
    end
    shown[7] += 32'(hash_mark);
    expected_value.push_back(shown[select]);
  endtask

  // Check the value read for each select
  int reads_checked = 0;

  always @(negedge clk) begin
    if (expected_value.size() > READ_LATENCY) begin
      automatic logic [31:0] expected = expected_value.pop_front();
      check(stat_value == expected, $sformatf("stat_value %0d, expected %0d", stat_value, expected));
      reads_checked++;
    end
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL hhd_slice_stats_tb: watchdog expired at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    for (int c = 0; c < 7; c++) begin
      running[c] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      shown[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("case 1: random events with frequent markers");
    for (int n = 0; n < CYCLES; n++) begin
      drive(n < CYCLES / 2 ? 20 : 2);
      @(negedge clk);
      cycle++;
      if (n % 5000 == 4999) begin
        $display("%0d cycles, %0d reads checked, windows %0d", n + 1, reads_checked, shown[7]);
      end
    end

    $display("case 2: reset clears every counter");
    rst_n = 1'b0;
    hash_marker <= 1'b0;
    bitarray_marker <= 1'b0;
    table_marker <= 1'b0;
    recovery_done <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expected_value.delete();
    for (int c = 0; c < 8; c++) begin
      stat_sel <= 3'(c);
      repeat (READ_LATENCY + 1) @(negedge clk);
      check(stat_value == 0, $sformatf("counter %0d reads %0d after reset", c, stat_value));
    end

    $display("hhd_slice_stats_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS hhd_slice_stats_tb");
      $finish;
    end else begin
      $display("FAIL hhd_slice_stats_tb");
      $fatal(1);
    end
  end

endmodule
