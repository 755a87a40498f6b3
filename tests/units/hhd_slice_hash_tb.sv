// Slice hash unit testbench

`timescale 1ns / 1ps

module hhd_slice_hash_tb;

  localparam int ROWS = 7;
  localparam int LATENCY = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              unit_rst_n = 1'b0;
  logic              pair_valid = 1'b0;
  logic [31:0]       pair_src = '0;
  logic [31:0]       pair_dst = '0;
  logic              win_tick = 1'b0;
  logic [15:0]       cfg_sample = 16'hFFFF;
  logic              pair_strobe;
  logic              sample_valid;
  logic              marker;
  logic              window;
  logic [8:0]        map;
  logic [5:0]        bit_index;
  logic [31:0]       key;
  logic [ROWS*9-1:0] row_index;

  hhd_slice_hash #(
    .ROWS (ROWS)
  ) dut (
    .clk          (clk),
    .pin_rst_n    (rst_n),
    .rst_n        (unit_rst_n),
    .pair_valid   (pair_valid),
    .pair_src     (pair_src),
    .pair_dst     (pair_dst),
    .win_tick     (win_tick),
    .cfg_sample   (cfg_sample),
    .pair_strobe  (pair_strobe),
    .sample_valid (sample_valid),
    .marker       (marker),
    .window       (window),
    .map          (map),
    .bit_index    (bit_index),
    .key          (key),
    .row_index    (row_index)
  );

  always #0.5 clk = ~clk;

  // Delay the reset by one cycle, as the slice does beyond its pin registers
  always @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Hash values computed from the specification's definitions
  typedef struct packed {
    logic [31:0] src;
    logic [31:0] dst;
    logic [8:0]  map;
    logic [5:0]  bit_index;
    logic [15:0] sample_hash;
    logic [62:0] row_index;
  } vector_t;

  localparam vector_t VECTORS [8] = '{
    '{32'h00000000, 32'h00000000, 9'h0F7, 6'h16, 16'hC572, 63'h3ACEB4CFE05D6167},
    '{32'hFFFFFFFF, 32'hFFFFFFFF, 9'h1FE, 6'h1E, 16'h9CA6, 63'h604A60F504CC6E5C},
    '{32'h0A000001, 32'hC0A80001, 9'h114, 6'h31, 16'h7B41, 63'h28141DC688662E02},
    '{32'h12345678, 32'h9ABCDEF0, 9'h14C, 6'h2F, 16'h526A, 63'h7CE642FDD89EA9CF},
    '{32'h52E6B438, 32'hF2A74DE4, 9'h1DC, 6'h2B, 16'h7E24, 63'h327E616C91C9CEAE},
    '{32'h269E0D37, 32'h6513270E, 9'h077, 6'h20, 16'hEB52, 63'h6123B8678649881E},
    '{32'hA6A3A450, 32'h0C5C7FD0, 9'h0B3, 6'h28, 16'h796F, 63'h5793C2473369CAB5},
    '{32'h128B2F33, 32'hD23F0824, 9'h062, 6'h15, 16'hD465, 63'h0D3F401B6B87852C}
  };

  typedef struct packed {
    logic    valid;
    logic    sampled;
    logic    tick;
    logic    window;
    vector_t vector;
  } result_t;

  result_t     expected [$];
  logic [15:0] model_threshold = 16'hFFFF;
  logic        model_window = 1'b0;
  int          errors = 0;
  int          checked = 0;

  // Drive one pair at the pins
  task automatic issue(input logic valid, input logic tick, input logic [15:0] threshold,
                       input vector_t vector);
    result_t result;
    if (tick) begin
      model_threshold = threshold;
      model_window = ~model_window;
    end
    result.valid = valid;
    result.tick = tick;
    result.window = model_window;
    result.sampled = valid && vector.sample_hash <= model_threshold;
    result.vector = vector;
    expected.push_back(result);
    pair_valid = valid;
    win_tick = tick;
    cfg_sample = model_threshold;
    pair_src = vector.src;
    pair_dst = vector.dst;
    @(posedge clk);
    #0.1;
  endtask

  // Compare the outputs with the vectors
  always @(negedge clk) begin
    if (rst_n && expected.size() > LATENCY) begin
      result_t result;
      result = expected.pop_front();
      if (pair_strobe !== result.valid || sample_valid !== result.sampled
          || marker !== result.tick || window !== result.window) begin
        errors++;
        $display("ERROR at %0t: strobe %b/%b sampled %b/%b marker %b/%b window %b/%b", $time,
                 pair_strobe, result.valid, sample_valid, result.sampled, marker, result.tick,
                 window, result.window);
      end
      if (result.valid) begin
        checked++;
        if (map !== result.vector.map || bit_index !== result.vector.bit_index
            || key !== result.vector.src || row_index !== result.vector.row_index) begin
          errors++;
          $display("ERROR at %0t: source %h map %h/%h bit %h/%h key %h index %h/%h", $time,
                   result.vector.src, map, result.vector.map, bit_index,
                   result.vector.bit_index, key, row_index, result.vector.row_index);
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    $display("hash: eight pairs against precomputed hashes, the first in the first cycle after reset");
    foreach (VECTORS[i]) begin
      issue(1'b1, 1'b0, '0, VECTORS[i]);
    end

    $display("hash: threshold taken at the tick, the tick pair included");
    foreach (VECTORS[i]) begin
      issue(1'b1, 1'b1, VECTORS[i].sample_hash - 16'd1, VECTORS[i]);
      issue(1'b1, 1'b0, '0, VECTORS[i]);
      repeat (i) begin
        issue(1'b0, 1'b0, '0, VECTORS[i]);
      end
      issue(1'b1, 1'b1, VECTORS[i].sample_hash, VECTORS[i]);
      issue(1'b1, 1'b0, '0, VECTORS[i]);
    end

    $display("hash: tick in a cycle without a pair");
    issue(1'b1, 1'b0, '0, VECTORS[2]);
    issue(1'b0, 1'b1, VECTORS[2].sample_hash - 16'd1, VECTORS[0]);
    issue(1'b1, 1'b0, '0, VECTORS[2]);
    issue(1'b0, 1'b1, 16'hFFFF, VECTORS[0]);
    issue(1'b1, 1'b0, '0, VECTORS[2]);
    repeat (LATENCY + 2) begin
      issue(1'b0, 1'b0, '0, VECTORS[0]);
    end

    if (errors == 0 && checked == 43) begin
      $display("PASS: hhd_slice_hash_tb, %0d pairs checked", checked);
    end else begin
      $display("FAIL: hhd_slice_hash_tb, %0d errors, %0d pairs checked", errors, checked);
    end
    $finish;
  end

endmodule
