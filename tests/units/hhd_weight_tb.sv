// Weight table unit testbench

`timescale 1ns / 1ps

module hhd_weight_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [6:0]  zeros = '0;
  logic [15:0] weight;
  int          errors = 0;

  hhd_weight dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .zeros  (zeros),
    .weight (weight)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #100us;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Check every z from 1 to 64 against 1024 / z
  initial begin
    repeat (2) @(posedge clk);
    #0.1;
    if (weight !== 16'd0) begin
      errors++;
      $display("ERROR: weight %0d in reset", weight);
    end
    rst_n = 1'b1;
    $display("weight: z from 1 to 64");
    for (int zero_count = 1; zero_count <= 64; zero_count++) begin
      zeros = 7'(zero_count);
      @(posedge clk);
      #0.1;
      if (weight !== 16'(1024 / zero_count)) begin
        errors++;
        $display("ERROR: z %0d weight %0d, expected %0d", zero_count, weight, 1024 / zero_count);
      end
    end
    if (errors == 0) begin
      $display("PASS: hhd_weight_tb, 64 weights checked");
    end else begin
      $display("FAIL: hhd_weight_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
