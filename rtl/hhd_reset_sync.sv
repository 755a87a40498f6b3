// Reset synchronizer

module hhd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic function_mode;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Pass the input straight through in scan, because these stages are not on a chain.
  // The select is built from kit cells, because synthesis otherwise folds it into
  // the logic after it and the raw reset then reaches that logic unsynchronized.
  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (function_mode),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
