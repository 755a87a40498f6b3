// Reset synchronizer

module hhd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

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

  // Pass the input straight through in scan, because these stages are not on a chain
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
