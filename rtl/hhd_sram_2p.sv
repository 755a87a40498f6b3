// Two-port SRAM wrapper

module hhd_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Keep the macro idle in test mode, whatever the scan flops hold
  logic read_enable;
  logic write_enable;

  assign read_enable = rd_en & ~test_mode;
  assign write_enable = wr_en & ~test_mode;

  // Clock each port only in the cycles that use it. The macro takes no part
  // in scan, so the test enables stay low.
  logic read_clk;
  logic write_clk;

  hhd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  hhd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rdata_out (macro_data)
  );

  // Force the read data to 0 in test mode
  // The idle macro holds its last read, unknown after power-up, and scan
  // capture would take it into the flops behind the port.
  assign rd_data = macro_data & {64{~test_mode}};

endmodule
