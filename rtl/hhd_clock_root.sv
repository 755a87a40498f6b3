// Clock and reset root

module hhd_clock_root #(
  parameter int CORE_RESETS = 9
) (
  input  logic                   clk_pll,
  input  logic                   lock_synced,
  input  logic                   clk_ref,
  input  logic                   clk_parser_pin,
  input  logic                   clk_reg_pin,
  input  logic                   clk_scan,
  input  logic                   pll_bypass,
  input  logic                   test_mode,
  input  logic                   rst_n,
  input  logic                   rst_parser_n,
  input  logic                   rst_reg_n,
  output logic                   clk_core,
  output logic                   clk_parser,
  output logic                   clk_reg,
  output logic                   core_rst_async_n,
  output logic [CORE_RESETS-1:0] core_rst_n,
  output logic                   core_rst_reg_n,
  output logic                   parser_rst_n,
  output logic                   reg_rst_n,
  output logic                   pll_ctrl_rst_n
);

  // Decode the static selects
  logic select_pll;
  logic select_ref;
  logic select_function;

  assign select_pll = ~test_mode & ~pll_bypass;
  assign select_ref = ~test_mode & pll_bypass;
  assign select_function = ~test_mode;

  // One select level per domain
  hhd_clock_mux u_core_mux (
    .clk0    (clk_pll),
    .clk1    (clk_ref),
    .clk2    (clk_scan),
    .select0 (select_pll),
    .select1 (select_ref),
    .select2 (test_mode),
    .clk_out (clk_core)
  );

  hhd_clock_mux u_parser_mux (
    .clk0    (clk_parser_pin),
    .clk1    (1'b0),
    .clk2    (clk_scan),
    .select0 (select_function),
    .select1 (1'b0),
    .select2 (test_mode),
    .clk_out (clk_parser)
  );

  hhd_clock_mux u_reg_mux (
    .clk0    (clk_reg_pin),
    .clk1    (1'b0),
    .clk2    (clk_scan),
    .select0 (select_function),
    .select1 (1'b0),
    .select2 (test_mode),
    .clk_out (clk_reg)
  );

  // Hold the core in reset until the PLL locks, unless it is bypassed or in scan
  // The request takes lock from the PLL control's synchronizer, not from the
  // PLL, so that every drop of lock that resets the core is one that the lock
  // lost bit records, and a drop between two samples resets nothing.
  logic core_request_n;

  assign core_request_n = rst_n & (lock_synced | pll_bypass | test_mode);

  // Release the core reset on clk_reg first
  // The core clock starts with lock, so until then the core flops hold random
  // values, and in simulation so does the core synchronizer. Taking the release
  // from clk_reg keeps the request asserted for at least one clk_reg period
  // (7 core cycles) of running clock. One cycle is enough: it clears the core
  // synchronizer, and the 5 stages behind it then hold every spine and slice
  // register in reset for at least 4 cycles. The slices load their thresholds
  // in reset through 2 unreset registers behind the window timer, so they
  // need 2.
  hhd_reset_sync u_core_request_sync (
    .clk       (clk_reg),
    .test_mode (test_mode),
    .rst_in_n  (core_request_n),
    .rst_out_n (core_rst_reg_n)
  );

  hhd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_reg_n),
    .rst_out_n (core_rst_async_n)
  );

  // Pipeline the core reset to its users
  // Every copy goes through the same number of registers, so the slices and the
  // spine leave reset in the same cycle. The stages clear together on the first
  // edge of a reset and release one after the other.
  logic                   core_stage1_n;
  logic                   core_stage2_n;
  logic [CORE_RESETS-1:0] core_stage3_n;

  always_ff @(posedge clk_core) begin
    if (!core_rst_async_n) begin
      core_stage1_n <= 1'b0;
      core_stage2_n <= 1'b0;
      core_stage3_n <= '0;
    end else begin
      core_stage1_n <= 1'b1;
      core_stage2_n <= core_stage1_n;
      core_stage3_n <= {CORE_RESETS{core_stage2_n}};
    end
  end

  assign core_rst_n = core_stage3_n;

  // Synchronize the parser and register resets
  hhd_reset_sync u_parser_reset_sync (
    .clk       (clk_parser),
    .test_mode (test_mode),
    .rst_in_n  (rst_parser_n),
    .rst_out_n (parser_rst_n)
  );

  hhd_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .test_mode (test_mode),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  hhd_reset_sync u_pll_ctrl_reset_sync (
    .clk       (clk_reg),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (pll_ctrl_rst_n)
  );

endmodule
