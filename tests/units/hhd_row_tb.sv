// Sketch row unit testbench

`timescale 1ns / 1ps

module hhd_row_tb;

  localparam int LATENCY = 3;
  localparam int WEIGHT_DELAY = 2;
  localparam int RANDOM_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_marker = 1'b0;
  logic        in_window = 1'b0;
  logic [8:0]  in_index = '0;
  logic [15:0] modify_weight = '0;
  logic [8:0]  index;
  logic [15:0] value;

  hhd_row dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_marker     (in_marker),
    .in_window     (in_window),
    .in_index      (in_index),
    .modify_weight (modify_weight),
    .index         (index),
    .value         (value)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Reference model of the buckets
  logic [15:0] bucket [512];
  logic        model_window = 1'b0;

  typedef struct packed {
    logic        valid;
    logic [8:0]  index;
    logic [15:0] value;
  } result_t;

  result_t     expected [$];
  logic [15:0] weights [$];
  int          errors = 0;
  int          checked = 0;
  int          saturated = 0;

  function automatic void model_clear();
    for (int i = 0; i < 512; i++) begin
      bucket[i] = '0;
    end
  endfunction

  function automatic result_t model_step(input logic valid, input logic tick,
                                         input logic [8:0] bucket_index, input logic [15:0] weight);
    result_t result;
    logic [16:0] sum;
    if (tick) begin
      model_clear();
      model_window = ~model_window;
    end
    sum = {1'b0, bucket[bucket_index]} + {1'b0, weight};
    result.valid = valid;
    result.index = bucket_index;
    result.value = sum[16] ? 16'hFFFF : sum[15:0];
    if (valid) begin
      bucket[bucket_index] = result.value;
    end
    return result;
  endfunction

  // Drive one cycle of input
  // The weight of an operation is driven two cycles after its index, when the
  // operation reaches the modify stage.
  task automatic issue(input logic valid, input logic tick, input logic [8:0] bucket_index,
                       input logic [15:0] weight);
    result_t result;
    result = model_step(valid, tick, bucket_index, weight);
    expected.push_back(result);
    weights.push_back(weight);
    in_valid = valid;
    in_marker = tick;
    in_window = model_window;
    in_index = bucket_index;
    modify_weight = weights.size() > WEIGHT_DELAY ? weights.pop_front() : '0;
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
      if (result.valid) begin
        checked++;
        if (result.value == 16'hFFFF) begin
          saturated++;
        end
        if (index !== result.index || value !== result.value) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR at %0t: index %h/%h value %h/%h", $time, index, result.index, value,
                     result.value);
          end
        end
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
    weights.delete();
    model_clear();
    model_window = 1'b0;
    rst_n = 1'b1;
  endtask

  // Marker a few cycles behind writes to one word
  task automatic marker_behind(input int distance, input logic [8:0] bucket_index);
    issue(1'b1, 1'b0, bucket_index, 16'd1024);
    issue(1'b1, 1'b0, bucket_index ^ 9'd1, 16'd512);
    for (int i = 1; i < distance; i++) begin
      issue(1'b1, 1'b0, bucket_index ^ 9'(i + 1), 16'd341);
    end
    issue(1'b1, 1'b1, bucket_index, 16'd16);
    issue(1'b1, 1'b0, bucket_index ^ 9'd1, 16'd17);
    issue(1'b1, 1'b0, bucket_index, 16'd18);
    idle(6);
  endtask

  // Marker in a cycle without a flip
  task automatic marker_alone(input int distance, input logic [8:0] bucket_index);
    issue(1'b1, 1'b0, bucket_index, 16'd256);
    for (int i = 1; i < distance; i++) begin
      issue(1'b0, 1'b0, '0, '0);
    end
    issue(1'b0, 1'b1, '0, '0);
    issue(1'b1, 1'b0, bucket_index, 16'd20);
    issue(1'b1, 1'b0, bucket_index ^ 9'd2, 16'd21);
    idle(6);
  endtask

  initial begin
    reset_dut();

    $display("row: markers 1 to 3 cycles behind same-word writes");
    for (int distance = 1; distance <= 3; distance++) begin
      marker_behind(distance, 9'(77 * distance));
      marker_alone(distance, 9'(131 * distance));
    end

    $display("row: back-to-back flips of one source up to saturation");
    for (int i = 0; i < 70; i++) begin
      issue(1'b1, 1'b0, 9'h1C5, 16'd1024);
    end
    idle(6);

    $display("row: same word at distances 1 to 5");
    for (int distance = 1; distance <= 5; distance++) begin
      for (int i = 0; i < 8; i++) begin
        issue(1'b1, 1'b0, {7'h33, 2'(i)}, 16'(16 + i));
        for (int gap = 1; gap < distance; gap++) begin
          issue(1'b1, 1'b0, 9'(gap * 4), 16'd30);
        end
      end
    end
    idle(6);

    // Keep markers 8 or more cycles apart, because one window bit tells apart
    // only the windows that meet inside the pipeline
    $display("row: %0d cycles of random traffic", RANDOM_CYCLES);
    for (int cycle = 0, last_tick = 0; cycle < RANDOM_CYCLES; cycle++) begin
      logic valid;
      logic tick;
      logic [8:0] bucket_index;
      logic [15:0] weight;
      valid = $urandom_range(99) < 70;
      tick = cycle - last_tick >= 8 && $urandom_range(59) == 0;
      if (tick) begin
        last_tick = cycle;
      end
      bucket_index = ($urandom_range(3) == 0) ? 9'($urandom) : 9'({$urandom_range(3), 2'($urandom)});
      weight = 16'(1024 / (1 + $urandom_range(63)));
      issue(valid, tick, bucket_index, weight);
      if (cycle == RANDOM_CYCLES / 2) begin
        $display("row: reset in mid-traffic");
        reset_dut();
      end
      if (cycle % 50000 == 0) begin
        $display("row: cycle %0d, %0d writes checked, %0d errors", cycle, checked, errors);
      end
    end
    idle(8);

    if (errors == 0 && checked > 1000 && saturated > 0) begin
      $display("PASS: hhd_row_tb, %0d writes checked, %0d saturated", checked, saturated);
    end else begin
      $display("FAIL: hhd_row_tb, %0d errors, %0d writes checked, %0d saturated", errors, checked,
               saturated);
    end
    $finish;
  end

endmodule
