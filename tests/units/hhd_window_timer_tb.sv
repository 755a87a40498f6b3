// Window timer unit testbench

`timescale 1ns / 1ps

module hhd_window_timer_tb;

  localparam int SLICES = 4;
  localparam int FIRST_TICK = 4096;
  localparam int CUT = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.336 clk = ~clk;

  // Settings as the register port stores them
  logic [31:0] cfg_window = 32'd4096;
  logic [15:0] cfg_sample = 16'hFFFF;
  logic [15:0] cfg_capture = 16'h0300;
  logic [15:0] cfg_report = 16'h0800;

  // Unit under test
  logic [31:0]          window_number;
  logic [SLICES-1:0]    win_tick;
  logic [SLICES*16-1:0] slice_sample;
  logic [SLICES*16-1:0] slice_capture;
  logic [SLICES*16-1:0] slice_report;

  hhd_window_timer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_window    (cfg_window),
    .cfg_sample    (cfg_sample),
    .cfg_capture   (cfg_capture),
    .cfg_report    (cfg_report),
    .window_number (window_number),
    .win_tick      (win_tick),
    .slice_sample  (slice_sample),
    .slice_capture (slice_capture),
    .slice_report  (slice_report)
  );

  // Stop a hung run
  initial begin
    #1ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  typedef struct packed {
    logic [31:0] window;
    logic [15:0] sample;
    logic [15:0] capture;
    logic [15:0] report;
  } settings_t;

  int errors = 0;

  // Report the first few cycles that differ
  int cycle_errors = 0;

  task automatic fail(input string what, input int cycle);
    if (cycle_errors < 8) begin
      $display("FAIL: cycle %0d: %s", cycle, what);
    end
    cycle_errors++;
    errors++;
  endtask

  // Cycles of the stores, counted from the tick at the slices
  int offsets [] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2};

  function automatic settings_t test_settings(input int test);
    return '{window: 32'(4096 + 37 * (test + 1)), sample: 16'h1000 + 16'(test),
             capture: 16'h2000 + 16'(test), report: 16'h3000 + 16'(test)};
  endfunction

  initial begin
    settings_t history [$];
    settings_t in_force;
    settings_t next_settings;
    int        ticks [$];
    settings_t carried [$];
    int        predicted [$];
    int        upcoming;
    int        expected_number;
    int        test;
    int        target;
    int        cycle;

    // Reset, then count cycle 0 as the first with rst_n at 1
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    in_force = '{window: 32'd4096, sample: 16'hFFFF, capture: 16'h0300, report: 16'h0800};
    predicted.push_back(FIRST_TICK);
    upcoming = 0;
    expected_number = 0;
    test = 0;
    target = 2;
    $display("window_timer: out of reset, %0d stores to place around the cut", offsets.size());

    for (cycle = 0; test < offsets.size() || ticks.size() < target; cycle++) begin
      logic tick_now;
      int   next_tick;

      // Store the settings of the test under way in its cycle
      if (test < offsets.size() && predicted.size() >= target) begin
        if (cycle == predicted[target - 1] + offsets[test]) begin
          {cfg_window, cfg_sample, cfg_capture, cfg_report} = test_settings(test);
          test++;
          target += 2;
        end
      end
      history.push_back({cfg_window, cfg_sample, cfg_capture, cfg_report});

      // Take the next window's settings at the cut
      next_tick = predicted[upcoming];
      if (cycle == next_tick - CUT) begin
        next_settings = history[cycle];
        predicted.push_back(next_tick + int'(next_settings.window));
      end
      if (cycle == next_tick - 1) begin
        expected_number++;
      end
      tick_now = cycle == next_tick;
      if (tick_now) begin
        in_force = next_settings;
        upcoming++;
      end

      // Check every output in the middle of the cycle
      @(negedge clk);
      if (win_tick != {SLICES{tick_now}}) begin
        fail($sformatf("win_tick %b, expected %b", win_tick, {SLICES{tick_now}}), cycle);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice_sample[slice*16 +: 16] != in_force.sample || slice_capture[slice*16 +: 16] != in_force.capture
            || slice_report[slice*16 +: 16] != in_force.report) begin
          fail($sformatf("slice %0d settings %h %h %h, expected %h %h %h", slice, slice_sample[slice*16 +: 16],
                         slice_capture[slice*16 +: 16], slice_report[slice*16 +: 16], in_force.sample,
                         in_force.capture, in_force.report), cycle);
        end
      end
      if (window_number != 32'(expected_number)) begin
        fail($sformatf("WINDOW_NUMBER %0d, expected %0d", window_number, expected_number), cycle);
      end

      // Record what each tick brought
      if (win_tick[0]) begin
        ticks.push_back(cycle);
        carried.push_back({32'd0, slice_sample[15:0], slice_capture[15:0], slice_report[15:0]});
      end
      @(posedge clk);
      #0.1;
    end

    if (ticks[0] != FIRST_TICK) begin
      $display("FAIL: first tick in cycle %0d, expected %0d", ticks[0], FIRST_TICK);
      errors++;
    end

    // Judge the boundary that each store reached
    for (int index = 0; index < offsets.size(); index++) begin
      settings_t wanted;
      int        tick_index;
      int        reached;
      int        expected;
      int        length;

      wanted = test_settings(index);
      tick_index = 2 * index + 1;
      expected = (offsets[index] <= -CUT) ? tick_index : tick_index + 1;
      reached = -1;
      for (int tick = tick_index; tick <= tick_index + 1 && reached < 0; tick++) begin
        if (carried[tick].sample == wanted.sample && carried[tick].capture == wanted.capture
            && carried[tick].report == wanted.report) begin
          reached = tick;
        end
      end
      length = ticks[expected + 1] - ticks[expected];
      $display("window_timer: stored in cycle %0d from tick %0d, taken at tick %0d, window from tick %0d is %0d cycles",
               offsets[index], tick_index, reached, expected, length);
      if (reached != expected) begin
        $display("FAIL: settings stored in cycle %0d from tick %0d reached tick %0d, expected tick %0d",
                 offsets[index], tick_index, reached, expected);
        errors++;
      end
      if (length != int'(wanted.window)) begin
        $display("FAIL: window from tick %0d is %0d cycles, expected the CFG_WINDOW %0d stored in cycle %0d from tick %0d",
                 expected, length, wanted.window, offsets[index], tick_index);
        errors++;
      end
    end

    $display("window_timer: %0d ticks in %0d cycles, %0d cycles differ from the model", ticks.size(), cycle,
             cycle_errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
