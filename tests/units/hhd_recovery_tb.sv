// Report recovery unit testbench

`timescale 1ns / 1ps

module hhd_recovery_tb;

  localparam int ENTRIES = 32;
  localparam int LAST_BEAT_LIMIT = 34;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frozen_ready = 1'b0;
  logic        frozen_heavy = 1'b0;
  logic [31:0] frozen_key = '0;
  logic [15:0] frozen_estimate = '0;
  logic [4:0]  frozen_select;
  logic        rep_valid;
  logic        rep_ready = 1'b1;
  logic [31:0] rep_key;
  logic [15:0] rep_est;
  logic        rep_last;
  logic        report_strobe;
  logic        recovery_done;

  hhd_recovery dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frozen_ready   (frozen_ready),
    .frozen_heavy   (frozen_heavy),
    .frozen_key     (frozen_key),
    .frozen_estimate(frozen_estimate),
    .frozen_select  (frozen_select),
    .rep_valid      (rep_valid),
    .rep_ready      (rep_ready),
    .rep_key        (rep_key),
    .rep_est        (rep_est),
    .rep_last       (rep_last),
    .report_strobe  (report_strobe),
    .recovery_done  (recovery_done));

  always #0.5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("ERROR at edge %0d: %s", edge_count, what);
      end
    end
  endtask

  // Frozen copy as the candidate table presents it, read one cycle after
  // the select. The readout in the frozen_ready cycle is junk.
  bit          copy_heavy [ENTRIES];
  logic [31:0] copy_key [ENTRIES];
  logic [15:0] copy_estimate [ENTRIES];
  bit          load_request = 0;
  bit          next_heavy [ENTRIES];
  logic [31:0] next_key [ENTRIES];
  logic [15:0] next_estimate [ENTRIES];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (load_request) begin
      copy_heavy <= next_heavy;
      copy_key <= next_key;
      copy_estimate <= next_estimate;
      frozen_ready <= 1'b1;
      frozen_heavy <= 1'b1;
      frozen_key <= 32'hBAD0_0000 | 32'($urandom_range(0, 65535));
      frozen_estimate <= 16'hFFFF;
    end else begin
      frozen_ready <= 1'b0;
      frozen_heavy <= copy_heavy[frozen_select];
      frozen_key <= copy_key[frozen_select];
      frozen_estimate <= copy_estimate[frozen_select];
    end
  end

  // Expected beats of each window
  typedef struct {
    int          count;
    logic [31:0] key [ENTRIES];
    logic [15:0] estimate [ENTRIES];
    bit          may_be_cut;
    int          loaded_at;
  } window_t;

  window_t expected [$];
  int      windows_loaded = 0;

  task automatic load_copy(int heavy_percent, bit may_be_cut = 0);
    window_t window;
    window.count = 0;
    window.may_be_cut = may_be_cut;
    for (int i = 0; i < ENTRIES; i++) begin
      next_heavy[i] = $urandom_range(0, 99) < heavy_percent;
      next_key[i] = 32'(windows_loaded) << 16 | 32'(i) << 8 | 32'($urandom_range(1, 255));
      next_estimate[i] = 16'($urandom_range(1, 65535));
      if (next_heavy[i]) begin
        window.key[window.count] = next_key[i];
        window.estimate[window.count] = next_estimate[i];
        window.count++;
      end
    end
    load_request = 1;
    @(negedge clk);
    load_request = 0;
    window.loaded_at = edge_count;
    expected.push_back(window);
    windows_loaded++;
  endtask

  // Receive and check beats at the pins
  int   beat_index = 0;
  int   windows_done = 0;
  int   beats_seen = 0;
  int   latest_last = 0;
  logic held_valid = 1'b0;
  logic [48:0] held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      // A valid beat holds until it moves
      if (held_valid) begin
        check(rep_valid && {rep_key, rep_est, rep_last} == held_beat, "a waiting beat changed or dropped");
      end
      held_valid <= rep_valid && !rep_ready;
      held_beat <= {rep_key, rep_est, rep_last};

      if (rep_valid && rep_ready) begin
        if (expected.size() == 0) begin
          check(0, "beat without a window");
        end else if (rep_last) begin
          check(rep_key == 0 && rep_est == 0, "last beat carries a report");
          check(beat_index == expected[0].count || expected[0].may_be_cut,
                $sformatf("window %0d ended after %0d of %0d reports", windows_done, beat_index, expected[0].count));
          latest_last = edge_count - expected[0].loaded_at;
          void'(expected.pop_front());
          beat_index = 0;
          windows_done++;
        end else begin
          check(beat_index < expected[0].count && rep_key == expected[0].key[beat_index]
                && rep_est == expected[0].estimate[beat_index],
                $sformatf("window %0d beat %0d: %h %h", windows_done, beat_index, rep_key, rep_est));
          beat_index++;
          beats_seen++;
        end
      end
    end
  end

  // Count the strobes, one cycle after each move
  int reports_strobed = 0;
  int done_strobed = 0;
  int moved_reports = 0;
  int moved_lasts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reports_strobed += int'(report_strobe);
      done_strobed += int'(recovery_done);
      moved_reports += int'(rep_valid && rep_ready && !rep_last);
      moved_lasts += int'(rep_valid && rep_ready && rep_last);
    end
  end

  // Drive rep_ready
  int ready_percent = 100;

  always @(negedge clk) begin
    rep_ready <= $urandom_range(0, 99) < ready_percent;
  end

  task automatic drain(int limit);
    int waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d windows still open after %0d cycles", expected.size(), limit));
  endtask

  // Watchdog
  initial begin
    #500000;
    $display("FAIL hhd_recovery_tb: watchdog expired at edge %0d", edge_count);
    $fatal(1);
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("case 1: every entry heavy, rep_ready held at 1");
    load_copy(100);
    drain(100);
    check(latest_last <= LAST_BEAT_LIMIT,
          $sformatf("last beat moved %0d cycles after frozen_ready, limit %0d", latest_last, LAST_BEAT_LIMIT));
    $display("case 1 done: last beat moved %0d cycles after frozen_ready", latest_last);

    $display("case 2: nothing heavy");
    load_copy(0);
    drain(100);

    $display("case 3: random heavy entries with rep_ready stalls");
    for (int n = 0; n < 40; n++) begin
      ready_percent = n % 4 == 0 ? 10 : 60;
      load_copy(n % 5 * 25);
      drain(2000);
    end

    $display("case 4: a new copy while the walk waits");
    ready_percent = 0;
    load_copy(100, 1);
    repeat (20) @(negedge clk);
    load_copy(50);
    repeat (10) @(negedge clk);
    ready_percent = 100;
    drain(200);

    $display("case 5: a new copy while the last beat waits");
    ready_percent = 100;
    load_copy(0, 1);
    ready_percent = 0;
    repeat (40) @(negedge clk);
    load_copy(100);
    repeat (5) @(negedge clk);
    ready_percent = 70;
    drain(500);

    $display("case 6: copies at random spacing with stalls");
    for (int n = 0; n < 200; n++) begin
      ready_percent = $urandom_range(30, 100);
      load_copy($urandom_range(0, 100), 1);
      repeat ($urandom_range(10, 60)) @(negedge clk);
    end
    ready_percent = 100;
    drain(2000);

    repeat (4) @(negedge clk);
    check(windows_done == windows_loaded, $sformatf("%0d last beats for %0d copies", windows_done, windows_loaded));
    check(reports_strobed == moved_reports, $sformatf("%0d report strobes for %0d reports", reports_strobed,
                                                      moved_reports));
    check(done_strobed == moved_lasts, $sformatf("%0d done strobes for %0d last beats", done_strobed, moved_lasts));
    $display("windows %0d, reports %0d", windows_done, beats_seen);
    $display("hhd_recovery_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS hhd_recovery_tb");
      $finish;
    end else begin
      $display("FAIL hhd_recovery_tb");
      $fatal(1);
    end
  end

endmodule
