// PLL with an unknown lock

`timescale 1ns / 1ps

module hhd_pll #(
  parameter int LOCK_CYCLES = 256
) (
  input  wire        ref_clk,
  input  wire        pll_reset,
  input  wire [7:0]  div_int,
  input  wire [15:0] div_num,
  input  wire [15:0] div_den,
  output wire        clk_out,
  output wire        lock
);

  // Leave lock unknown, as a PLL that has never been reset may, and keep the
  // output still, since the core runs on clk_scan in test mode
  assign lock = 1'bx;
  assign clk_out = 1'b0;

endmodule
