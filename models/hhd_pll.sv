// Behavioural PLL

`timescale 1ns / 1ps

// Lock drops asked for by a testbench, which cannot reach the instance
package hhd_pll_model_pkg;
  realtime drop_length = 0.0;
  int      drop_requests = 0;
endpackage

module hhd_pll #(
  parameter int LOCK_CYCLES = 256
) (
  input  wire        ref_clk,
  input  wire        pll_reset,
  input  wire [7:0]  div_int,
  input  wire [15:0] div_num,
  input  wire [15:0] div_den,
  output wire        clk_out,
  output reg         lock
);

  realtime ref_period = 0.0;
  realtime last_ref_edge = -1.0;
  real     ratio = 1.0;
  int      ref_count = 0;
  reg      running = 1'b0;
  reg      phase = 1'b0;
  realtime start;
  realtime half_period;
  int      edges;
  realtime watched_edge;
  reg      held_low = 1'b0;

  initial lock = 1'b0;

  // Measure the reference period
  always @(posedge ref_clk) begin
    if (last_ref_edge >= 0.0) begin
      ref_period = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
  end

  // Stop at once when the reset rises
  // An unknown reset counts as asserted, so the model stays quiet until the
  // control register has been reset.
  always @(pll_reset) begin
    if (pll_reset !== 1'b0) begin
      running = 1'b0;
      lock = 1'b0;
    end
  end

  // Sample the dividers in reset, then count reference cycles to lock, and to
  // lock again once the reference has come back after a stop
  always @(posedge ref_clk) begin
    if (pll_reset !== 1'b0) begin
      ref_count = 0;
      if (div_den != 16'd0) begin
        ratio = div_int + real'(div_num) / real'(div_den);
      end else begin
        ratio = div_int;
      end
    end else if (ref_count < LOCK_CYCLES) begin
      ref_count = ref_count + 1;
    end else if (!running && ratio > 0.0 && ref_period > 0.0) begin
      running = 1'b1;
      lock = 1'b1;
    end else if (running && !lock && !held_low) begin
      lock = 1'b1;
    end
  end

  // Drop lock for a given time with the output running
  // A testbench asks for a drop by counting up drop_requests in the package.
  // Lock returns at the end only while the PLL is still running out of reset.
  always @(hhd_pll_model_pkg::drop_requests) begin
    held_low = 1'b1;
    lock = 1'b0;
    #(hhd_pll_model_pkg::drop_length);
    held_low = 1'b0;
    if (running && pll_reset === 1'b0 && ref_count >= LOCK_CYCLES) begin
      lock = 1'b1;
    end
  end

  // Lose lock when the reference stops, as a real PLL does. With no reference
  // edge for 2 reference periods lock falls, while the output keeps running at
  // its last frequency. Lock returns LOCK_CYCLES reference cycles after the
  // edges resume, counted as after the reset.
  always begin
    wait (lock === 1'b1);
    watched_edge = last_ref_edge;
    #(watched_edge + 2.0 * ref_period - $realtime);
    if (lock === 1'b1 && last_ref_edge == watched_edge) begin
      lock = 1'b0;
      ref_count = 0;
    end
  end

  // Run the output on absolute edge times, so the rounding of each delay does not accumulate
  always begin
    @(posedge running);
    phase = 1'b0;
    start = $realtime;
    half_period = ref_period / ratio / 2.0;
    edges = 0;
    while (running) begin
      edges = edges + 1;
      #(start + edges * half_period - $realtime);
      phase = ~phase;
    end
  end

  assign clk_out = running & phase;

endmodule
