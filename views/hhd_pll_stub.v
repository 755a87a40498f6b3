// PLL black box

// A black box has no body, so lint would report every pin as unread or undriven
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module hhd_pll (
  input  wire        ref_clk,
  input  wire        pll_reset,
  input  wire [7:0]  div_int,
  input  wire [15:0] div_num,
  input  wire [15:0] div_den,
  output wire        clk_out,
  output wire        lock
);

endmodule
