// Bit array unit testbench

`timescale 1ns / 1ps

module hhd_bitarray_tb;

  localparam int LATENCY = 3;
  localparam int RANDOM_CYCLES = 200000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic       in_marker = 1'b0;
  logic       in_window = 1'b0;
  logic [8:0] in_map = '0;
  logic [5:0] in_bit = '0;
  logic       flip;
  logic [6:0] zeros;
  logic       marker;
  logic       window;

  hhd_bitarray dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_marker (in_marker),
    .in_window (in_window),
    .in_map    (in_map),
    .in_bit    (in_bit),
    .flip      (flip),
    .zeros     (zeros),
    .marker    (marker),
    .window    (window)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Reference model of the bitmaps
  logic [63:0] bitmap [512];
  logic        model_window = 1'b0;

  typedef struct packed {
    logic       valid;
    logic       flip;
    logic [6:0] zeros;
    logic       marker;
    logic       window;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      checked_flips = 0;

  function automatic void model_clear();
    for (int i = 0; i < 512; i++) begin
      bitmap[i] = '0;
    end
  endfunction

  function automatic result_t model_step(input logic valid, input logic tick,
                                         input logic [8:0] map, input logic [5:0] bit_index);
    result_t result;
    if (tick) begin
      model_clear();
      model_window = ~model_window;
    end
    result.valid = valid;
    result.marker = tick;
    result.window = model_window;
    result.flip = valid && !bitmap[map][bit_index];
    result.zeros = valid ? 7'(64 - $countones(bitmap[map])) : '0;
    if (valid) begin
      bitmap[map][bit_index] = 1'b1;
    end
    return result;
  endfunction

  // Drive one cycle of input
  // Inputs change a little after the edge, so they look like the register
  // outputs that feed the unit in the slice.
  task automatic issue(input logic valid, input logic tick, input logic [8:0] map,
                       input logic [5:0] bit_index);
    result_t result;
    result = model_step(valid, tick, map, bit_index);
    expected.push_back(result);
    in_valid = valid;
    in_marker = tick;
    in_window = result.window;
    in_map = map;
    in_bit = bit_index;
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      issue(1'b0, 1'b0, '0, '0);
    end
  endtask

  // Compare the outputs with the model
  always @(negedge clk) begin
    if (rst_n && expected.size() > LATENCY) begin
      result_t result;
      result = expected.pop_front();
      if (flip !== result.flip || marker !== result.marker || window !== result.window
          || (result.valid && zeros !== result.zeros)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0t: flip %b/%b zeros %0d/%0d marker %b/%b window %b/%b", $time,
                   flip, result.flip, zeros, result.zeros, marker, result.marker, window,
                   result.window);
        end
      end
      if (result.flip) begin
        checked_flips++;
      end
    end
  end

  task automatic reset_dut();
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_marker = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    expected.delete();
    model_clear();
    model_window = 1'b0;
    rst_n = 1'b1;
  endtask

  // Marker a few cycles behind writes to one word
  task automatic marker_behind(input int distance, input logic [8:0] map);
    issue(1'b1, 1'b0, map, 6'd5);
    issue(1'b1, 1'b0, map, 6'd9);
    for (int i = 1; i < distance; i++) begin
      issue(1'b1, 1'b0, map, 6'(9 + i));
    end
    issue(1'b1, 1'b1, map, 6'd5);
    issue(1'b1, 1'b0, map, 6'd9);
    issue(1'b1, 1'b0, map, 6'd5);
    idle(6);
  endtask

  // Marker in a cycle without a pair
  task automatic marker_alone(input int distance, input logic [8:0] map);
    issue(1'b1, 1'b0, map, 6'd1);
    for (int i = 1; i < distance; i++) begin
      issue(1'b0, 1'b0, '0, '0);
    end
    issue(1'b0, 1'b1, '0, '0);
    issue(1'b1, 1'b0, map, 6'd1);
    issue(1'b1, 1'b0, map, 6'd2);
    idle(6);
  endtask

  initial begin
    reset_dut();

    $display("bitarray: markers 1 to 3 cycles behind same-word writes");
    for (int distance = 1; distance <= 3; distance++) begin
      marker_behind(distance, 9'(37 * distance));
      marker_alone(distance, 9'(101 * distance));
    end

    $display("bitarray: same word at distances 1 to 5");
    for (int distance = 1; distance <= 5; distance++) begin
      for (int i = 0; i < 8; i++) begin
        issue(1'b1, 1'b0, 9'h1A0, 6'(i * 7 + distance));
        for (int gap = 1; gap < distance; gap++) begin
          issue(1'b1, 1'b0, 9'(gap), 6'(i));
        end
      end
    end
    idle(6);

    $display("bitarray: full bitmap, z from 64 down to 1");
    for (int i = 0; i < 64; i++) begin
      issue(1'b1, 1'b0, 9'h0F3, 6'(i));
    end
    issue(1'b1, 1'b0, 9'h0F3, 6'd17);
    idle(6);

    // Keep markers 8 or more cycles apart, because one window bit tells apart
    // only the windows that meet inside the pipeline
    $display("bitarray: %0d cycles of random traffic", RANDOM_CYCLES);
    for (int cycle = 0, last_tick = 0; cycle < RANDOM_CYCLES; cycle++) begin
      logic valid;
      logic tick;
      logic [8:0] map;
      valid = $urandom_range(99) < 85;
      tick = cycle - last_tick >= 8 && $urandom_range(59) == 0;
      if (tick) begin
        last_tick = cycle;
      end
      map = ($urandom_range(3) == 0) ? 9'($urandom) : 9'({$urandom_range(3), 5'd0} + 9'h41);
      issue(valid, tick, map, 6'($urandom_range(63)));
      if (cycle == RANDOM_CYCLES / 2) begin
        $display("bitarray: reset in mid-traffic");
        reset_dut();
      end
      if (cycle % 50000 == 0) begin
        $display("bitarray: cycle %0d, %0d flips checked, %0d errors", cycle, checked_flips, errors);
      end
    end
    idle(8);

    if (errors == 0 && checked_flips > 1000) begin
      $display("PASS: hhd_bitarray_tb, %0d flips checked", checked_flips);
    end else begin
      $display("FAIL: hhd_bitarray_tb, %0d errors, %0d flips checked", errors, checked_flips);
    end
    $finish;
  end

endmodule
