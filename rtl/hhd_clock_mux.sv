// Clock select

module hhd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic clk2,
  input  logic select0,
  input  logic select1,
  input  logic select2,
  output logic clk_out
);

  // One AO222 level with static one-hot selects
  // The kit has no clock mux in every threshold flavour, and this cell has no
  // internal select path that could glitch while the selects hold.
  AO222x2_ASAP7_75t_L u_cell (
    .A1 (clk0),
    .A2 (select0),
    .B1 (clk1),
    .B2 (select1),
    .C1 (clk2),
    .C2 (select2),
    .Y  (clk_out)
  );

endmodule
