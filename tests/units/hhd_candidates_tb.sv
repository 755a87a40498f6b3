// Candidate table unit testbench
`timescale 1ns / 1ps

module hhd_candidates_tb;

  parameter int ROWS = 7;
  localparam int ENTRIES = 32;
  localparam int HISTORY = 8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               flip_valid = 1'b0;
  logic               flip_marker = 1'b0;
  logic [31:0]        flip_key = '0;
  logic [ROWS*9-1:0]  flip_index = '0;
  logic [ROWS*16-1:0] flip_value = '0;
  logic [15:0]        cfg_capture = 16'h0300;
  logic [15:0]        cfg_report = 16'h0800;
  logic [4:0]         frozen_select = '0;
  logic               frozen_ready;
  logic               frozen_heavy;
  logic [31:0]        frozen_key;
  logic [15:0]        frozen_estimate;
  logic               capture_strobe;
  logic               replace_strobe;
  logic               lost_strobe;
  logic               table_marker;

  hhd_candidates #(.ROWS(ROWS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flip_valid     (flip_valid),
    .flip_marker    (flip_marker),
    .flip_key       (flip_key),
    .flip_index     (flip_index),
    .flip_value     (flip_value),
    .cfg_capture    (cfg_capture),
    .cfg_report     (cfg_report),
    .frozen_select  (frozen_select),
    .frozen_ready   (frozen_ready),
    .frozen_heavy   (frozen_heavy),
    .frozen_key     (frozen_key),
    .frozen_estimate(frozen_estimate),
    .capture_strobe (capture_strobe),
    .replace_strobe (replace_strobe),
    .lost_strobe    (lost_strobe),
    .table_marker   (table_marker),
    .scan_en        (1'b0));

  always #0.5 clk = !clk;

  // Check counters
  int passed = 0;
  int failed = 0;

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

  // Reference model of the table
  typedef struct {
    logic [31:0] key;
    logic [8:0]  index [ROWS];
    logic [15:0] value [ROWS];
  } entry_t;

  typedef struct {
    int          count;
    logic [31:0] key [ENTRIES];
    logic [15:0] estimate [ENTRIES];
    logic [15:0] report;
  } frozen_t;

  entry_t      model_entry [ENTRIES];
  int          model_count = 0;
  logic [15:0] model_capture;
  logic [15:0] model_report;
  logic [15:0] history_min [HISTORY][ENTRIES];
  int          history_count [HISTORY];
  bit          history_event [HISTORY];
  int          cycle = 0;
  int          edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  frozen_t     frozen_queue [$];
  bit [3:0]    expected_strobes [$];
  int          expected_stamps [$];
  int          model_captures = 0;
  int          model_replacements = 0;
  int          model_lost = 0;
  logic [31:0] model_evicted = '0;

  function automatic logic [15:0] entry_min(entry_t e);
    logic [15:0] result = 16'hFFFF;
    for (int r = 0; r < ROWS; r++) begin
      if (e.value[r] < result) begin
        result = e.value[r];
      end
    end
    return result;
  endfunction

  function automatic void model_step(bit valid, bit marker, logic [31:0] key, logic [8:0] index [ROWS],
                                     logic [15:0] value [ROWS]);
    bit          capture = 0;
    bit          replace = 0;
    bit          lost = 0;
    bit          held = 0;
    logic [15:0] flip_min = 16'hFFFF;
    int          slot = cycle % HISTORY;

    // Freeze and empty at the window boundary
    if (marker) begin
      frozen_t copy;
      copy.count = model_count;
      copy.report = model_report;
      for (int i = 0; i < ENTRIES; i++) begin
        copy.key[i] = model_entry[i].key;
        copy.estimate[i] = entry_min(model_entry[i]);
      end
      frozen_queue.push_back(copy);
      model_report = cfg_report;
      model_capture = cfg_capture;
      model_count = 0;
    end

    if (valid) begin
      // Update held entries that share a bucket
      for (int i = 0; i < model_count; i++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (model_entry[i].index[r] == index[r]) begin
            model_entry[i].value[r] = value[r];
          end
        end
        if (model_entry[i].key == key) begin
          held = 1;
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        if (value[r] < flip_min) begin
          flip_min = value[r];
        end
      end

      // Capture, replace or lose a candidate
      if (flip_min >= model_capture && !held) begin
        if (model_count < ENTRIES) begin
          model_entry[model_count].key = key;
          model_entry[model_count].index = index;
          model_entry[model_count].value = value;
          model_count++;
          capture = 1;
        end else begin
          int          old_slot = (cycle - 4 + HISTORY) % HISTORY;
          bit          quiet = 1;
          int          victim = 0;
          logic [15:0] victim_min = 16'hFFFF;
          for (int back = 1; back <= 3; back++) begin
            if (history_event[(cycle - back + HISTORY) % HISTORY]) begin
              quiet = 0;
            end
          end
          for (int i = 0; i < history_count[old_slot]; i++) begin
            if (history_min[old_slot][i] < victim_min) begin
              victim_min = history_min[old_slot][i];
              victim = i;
            end
          end
          if (quiet && history_count[old_slot] == ENTRIES && flip_min > victim_min) begin
            model_evicted = model_entry[victim].key;
            model_entry[victim].key = key;
            model_entry[victim].index = index;
            model_entry[victim].value = value;
            capture = 1;
            replace = 1;
          end else begin
            lost = 1;
          end
        end
      end
    end

    // Record the table as this cycle leaves it
    for (int i = 0; i < ENTRIES; i++) begin
      history_min[slot][i] = i < model_count ? entry_min(model_entry[i]) : 16'hFFFF;
    end
    history_count[slot] = model_count;
    history_event[slot] = capture || marker;
    expected_strobes.push_back({marker, lost, replace, capture});
    expected_stamps.push_back(edge_count);
    model_captures += int'(capture);
    model_replacements += int'(replace);
    model_lost += int'(lost);
  endfunction

  // Sketch rows seen by the flips
  logic [15:0] bucket [ROWS][512];
  int          index_range = 512;

  function automatic logic [8:0] key_index(logic [31:0] key, int r);
    logic [31:0] mixed = (key ^ (32'h9E3779B9 * (r + 1))) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2AE35;
    return 9'((mixed >> 7) % index_range);
  endfunction

  task automatic clear_buckets();
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < 512; b++) begin
        bucket[r][b] = '0;
      end
    end
  endtask

  // Drive one cycle at the table input
  task automatic step(bit valid, bit marker, logic [31:0] key, logic [8:0] index [ROWS], logic [15:0] add [ROWS]);
    logic [15:0] value [ROWS];
    if (marker) begin
      clear_buckets();
    end
    for (int r = 0; r < ROWS; r++) begin
      int sum = int'(bucket[r][index[r]]) + (valid ? int'(add[r]) : 0);
      if (valid) begin
        bucket[r][index[r]] = sum > 16'hFFFF ? 16'hFFFF : 16'(sum);
      end
      value[r] = bucket[r][index[r]];
    end
    flip_valid <= valid;
    flip_marker <= marker;
    flip_key <= valid ? key : 32'hDEAD_BEEF;
    for (int r = 0; r < ROWS; r++) begin
      flip_index[9*r +: 9] <= index[r];
      flip_value[16*r +: 16] <= value[r];
    end
    model_step(valid, marker, key, index, value);
    @(negedge clk);
    cycle++;
  endtask

  task automatic flip(logic [31:0] key, int weight, bit marker = 0);
    logic [8:0]  index [ROWS];
    logic [15:0] add [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      index[r] = key_index(key, r);
      add[r] = 16'(weight);
    end
    step(1, marker, key, index, add);
  endtask

  task automatic flip_at(logic [31:0] key, logic [8:0] index [ROWS], int weight, bit marker = 0);
    logic [15:0] add [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      add[r] = 16'(weight);
    end
    step(1, marker, key, index, add);
  endtask

  task automatic idle(int cycles, bit marker = 0);
    logic [8:0]  index [ROWS];
    logic [15:0] add [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      index[r] = '0;
      add[r] = '0;
    end
    for (int n = 0; n < cycles; n++) begin
      step(0, marker && n == 0, 32'd0, index, add);
    end
  endtask

  // Pipeline latencies at the ports, in cycles
  localparam int STROBE_LATENCY = 2;
  localparam int READY_LATENCY = 3;

  int marker_stamps [$];

  // Compare strobes with the model
  int strobe_checks = 0;

  always @(negedge clk) begin
    while (rst_n && expected_stamps.size() > 0 && expected_stamps[0] + STROBE_LATENCY <= edge_count) begin
      automatic bit [3:0] expected = expected_strobes.pop_front();
      automatic bit [3:0] seen = {table_marker, lost_strobe, replace_strobe, capture_strobe};
      automatic int       stamp = expected_stamps.pop_front();
      check(stamp + STROBE_LATENCY == edge_count, $sformatf("strobes of edge %0d checked late", stamp));
      check(seen == expected, $sformatf("strobes of edge %0d: marker/lost/replace/capture %b, expected %b", stamp,
                                        seen, expected));
      strobe_checks++;
    end
  end

  // Walk each frozen copy as recovery does, one entry a cycle
  int windows_checked = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && frozen_ready) begin
        frozen_t copy;
        int      marked;
        check(frozen_queue.size() > 0, "frozen_ready without a window boundary");
        copy = frozen_queue.pop_front();
        marked = marker_stamps.pop_front();
        check(edge_count - marked == READY_LATENCY,
              $sformatf("frozen_ready %0d cycles after the marker, expected %0d", edge_count - marked, READY_LATENCY));
        frozen_select = 5'd0;
        for (int i = 0; i < ENTRIES; i++) begin
          @(negedge clk);
          if (i < copy.count) begin
            check(frozen_key == copy.key[i] && frozen_estimate == copy.estimate[i],
                  $sformatf("frozen entry %0d: key %h estimate %h, expected %h %h", i, frozen_key, frozen_estimate,
                            copy.key[i], copy.estimate[i]));
            check(frozen_heavy == (copy.estimate[i] >= copy.report),
                  $sformatf("frozen entry %0d heavy %b against threshold %h", i, frozen_heavy, copy.report));
          end else begin
            check(!frozen_heavy, $sformatf("empty frozen entry %0d reads heavy", i));
          end
          frozen_select = 5'(i + 1);
        end
        windows_checked++;
      end
    end
  end

  task automatic window_boundary(logic [15:0] capture, logic [15:0] report, bit with_flip = 0, logic [31:0] key = 0);
    // The thresholds change a few cycles ahead of the marker, as they reach the table
    cfg_capture <= capture;
    cfg_report <= report;
    idle(3);
    marker_stamps.push_back(edge_count);
    if (with_flip) begin
      flip(key, 16'h0100, 1);
    end else begin
      idle(1, 1);
    end
  endtask

  // Count strobes of the DUT
  int seen_captures = 0;
  int seen_replacements = 0;
  int seen_lost = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_captures += int'(capture_strobe);
      seen_replacements += int'(replace_strobe);
      seen_lost += int'(lost_strobe);
    end
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL hhd_candidates_tb: watchdog expired at cycle %0d", cycle);
    $fatal(1);
  end

  // Directed and random cases
  logic [8:0] shared_index [ROWS];
  logic [8:0] other_index [ROWS];

  initial begin
    int replaced_before;
    int lost_before;
    $display("hhd_candidates_tb: ROWS=%0d", ROWS);
    clear_buckets();
    model_capture = cfg_capture;
    model_report = cfg_report;
    for (int h = 0; h < HISTORY; h++) begin
      history_count[h] = 0;
      history_event[h] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Fill past the table with the largest source last
    $display("case 1: 40 heavy sources, the largest arriving last");
    for (int k = 0; k < 40; k++) begin
      for (int n = 0; n < 4; n++) begin
        flip(32'h1000 + k, 16'h0100 + 16'(k) * 4);
      end
    end
    idle(4);
    for (int n = 0; n < 12; n++) begin
      flip(32'h0BAD_F00D, 16'h0200);
      idle(4);
    end
    check(model_replacements > 0, "case 1 gave no replacement");
    window_boundary(16'h0300, 16'h0800);
    idle(40);
    check(frozen_queue.size() == 0, "case 1 window not walked");
    $display("case 1 done: captures %0d, replacements %0d, lost %0d", model_captures, model_replacements,
             model_lost);

    // Candidates 1 to 4 cycles after a replacement
    $display("case 2: candidates 1, 2, 3 and 4 cycles after a replacement");
    for (int gap = 1; gap <= 4; gap++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        flip(32'h2000 + k, 16'h0300 + 16'(k));
      end
      idle(5);
      replaced_before = model_replacements;
      lost_before = model_lost;
      flip(32'h3000 + gap, 16'h1000);
      if (gap > 1) begin
        idle(gap - 1);
      end
      flip(32'h3100 + gap, 16'h1000);
      idle(5);
      check(model_replacements - replaced_before == (gap == 4 ? 2 : 1),
            $sformatf("gap %0d: %0d replacements", gap, model_replacements - replaced_before));
      check(model_lost - lost_before == (gap == 4 ? 0 : 1),
            $sformatf("gap %0d: %0d lost", gap, model_lost - lost_before));
      window_boundary(16'h0300, 16'h0800);
      idle(40);
    end

    // The evicted key comes back right after its replacement
    $display("case 3: an evicted key flips 1 and 5 cycles after its replacement");
    for (int k = 0; k < ENTRIES; k++) begin
      flip(32'h2200 + k, 16'h0300 + 16'(k));
    end
    idle(5);
    replaced_before = model_replacements;
    lost_before = model_lost;
    flip(32'h2300, 16'h1000);
    flip(model_evicted, 16'h0800);
    idle(4);
    flip(model_evicted, 16'h0800);
    idle(5);
    check(model_replacements - replaced_before == 2 && model_lost - lost_before == 1,
          $sformatf("evicted key: %0d replacements, %0d lost", model_replacements - replaced_before,
                    model_lost - lost_before));
    window_boundary(16'h0300, 16'h0800);
    idle(40);

    // Back-to-back captures and flips of one key
    $display("case 4: consecutive flips of one key and of new keys");
    for (int k = 0; k < 20; k++) begin
      flip(32'h4000 + k, 16'h0400);
      flip(32'h4000 + k, 16'h0010);
    end
    for (int k = 0; k < 30; k++) begin
      flip(32'h4100 + k, 16'h0400);
    end
    for (int k = 0; k < 30; k++) begin
      flip(32'h4200 + (k % 3), 16'h0800);
    end
    window_boundary(16'h0300, 16'h0800);
    idle(40);

    // A held entry follows the updates of a shared bucket
    $display("case 5: held entry tracked through row updates");
    for (int r = 0; r < ROWS; r++) begin
      shared_index[r] = 9'(100 + r);
      other_index[r] = 9'(200 + r);
    end
    flip_at(32'h5000, shared_index, 16'h0400);
    for (int r = 0; r < ROWS; r++) begin
      other_index[r] = 9'(300 + r);
      other_index[r % ROWS] = shared_index[r % ROWS];
      for (int n = 0; n < 3; n++) begin
        flip_at(32'h5100 + r, other_index, 16'h0040);
      end
      other_index[r % ROWS] = 9'(300 + r);
    end
    for (int n = 0; n < 5; n++) begin
      flip_at(32'h5200, shared_index, 16'h0100);
    end
    window_boundary(16'h0300, 16'h0500);
    idle(40);

    // Flips right at the window boundary
    $display("case 6: window changes with flips around them");
    for (int k = 0; k < 10; k++) begin
      flip(32'h6000 + k, 16'h0400);
    end
    cfg_capture <= 16'h0200;
    cfg_report <= 16'h0400;
    flip(32'h6000, 16'h0400);
    flip(32'h6100, 16'h0250);
    flip(32'h6101, 16'h0400);
    marker_stamps.push_back(edge_count);
    flip(32'h6000, 16'h0250, 1);
    flip(32'h6000, 16'h0300);
    flip(32'h6102, 16'h0250);
    idle(40);
    for (int k = 0; k < 40; k++) begin
      flip(32'h6200 + k, 16'h0300 + 16'(k));
    end
    flip(32'h6300, 16'h0800);
    marker_stamps.push_back(edge_count);
    flip(32'h6300, 16'h0800, 1);
    flip(32'h6301, 16'h0800);
    idle(40);
    window_boundary(16'h0300, 16'h0800, 1, 32'h6400);
    idle(40);

    // Random traffic with collisions
    $display("case 7: random traffic");
    for (int window = 0; window < 12; window++) begin
      index_range = window % 3 == 0 ? 16 : 512;
      for (int n = 0; n < 300; n++) begin
        automatic int choice = $urandom_range(0, 9);
        if (choice < 3) begin
          idle(1);
        end else begin
          flip(32'h7000 + $urandom_range(0, 60), $urandom_range(16, 1024));
        end
      end
      window_boundary(16'(16'h0100 + $urandom_range(0, 16'h0600)), 16'(16'h0200 + $urandom_range(0, 16'h0800)),
                      window % 2 == 1, 32'h7000 + $urandom_range(0, 60));
      idle(40);
      $display("random window %0d done, %0d windows walked", window, windows_checked);
    end

    idle(8);
    check(seen_captures == model_captures, $sformatf("%0d capture strobes, model %0d", seen_captures, model_captures));
    check(seen_replacements == model_replacements,
          $sformatf("%0d replace strobes, model %0d", seen_replacements, model_replacements));
    check(seen_lost == model_lost, $sformatf("%0d lost strobes, model %0d", seen_lost, model_lost));
    check(frozen_queue.size() == 0, "a frozen copy was never announced");
    $display("strobe checks %0d", strobe_checks);
    $display("windows walked %0d, captures %0d, replacements %0d, lost %0d", windows_checked, model_captures,
             model_replacements, model_lost);
    $display("hhd_candidates_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS hhd_candidates_tb");
      $finish;
    end else begin
      $display("FAIL hhd_candidates_tb");
      $fatal(1);
    end
  end

endmodule
