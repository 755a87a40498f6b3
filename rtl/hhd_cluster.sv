// Cluster top

module hhd_cluster (
  input  logic        clk_parser,
  input  logic        rst_parser_n,
  input  logic        desc0_valid,
  input  logic [64:0] desc0_data,
  input  logic        desc1_valid,
  input  logic [64:0] desc1_data,
  input  logic        desc2_valid,
  input  logic [64:0] desc2_data,
  input  logic        desc3_valid,
  input  logic [64:0] desc3_data,
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        pll_bypass,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_scan,
  // Bits 16 to 19 are the spine chains, which are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        clk_core_out,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  // Core reset copies: slices 0 to 3, ingress 4 to 7, then timer, merge, queue, register port
  localparam int CORE_RESETS = 12;
  localparam int TIMER_RESET = 8;
  localparam int MERGE_RESET = 9;
  localparam int QUEUE_RESET = 10;
  localparam int REGPORT_RESET = 11;

  // PLL
  logic        clk_pll;
  logic        pll_lock;
  logic        pll_lock_synced;
  logic        pll_reset;
  logic [7:0]  pll_div_int;
  logic [15:0] pll_div_num;
  logic [15:0] pll_div_den;

  hhd_pll u_pll (
    .ref_clk   (clk_ref),
    .pll_reset (pll_reset),
    .div_int   (pll_div_int),
    .div_num   (pll_div_num),
    .div_den   (pll_div_den),
    .clk_out   (clk_pll),
    .lock      (pll_lock)
  );

  // Clocks and resets
  logic                   clk_core;
  logic                   clk_parser_root;
  logic                   clk_reg_root;
  // The core reset is used both ways on purpose: the reset pipeline takes it
  // synchronously, and the report port's synchronizer asynchronously, so that
  // m_axis_tvalid drops while the core clock is stopped. Its clk_reg copy
  // clears core_ready synchronously and feeds the core reset synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic                   core_rst_async_n;
  logic                   core_rst_reg_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [CORE_RESETS-1:0] core_rst_n;
  logic                   parser_rst_n;
  logic                   reg_rst_n;
  logic                   pll_ctrl_rst_n;

  hhd_clock_root #(
    .CORE_RESETS (CORE_RESETS)
  ) u_clock_root (
    .clk_pll          (clk_pll),
    .lock_synced      (pll_lock_synced),
    .clk_ref          (clk_ref),
    .clk_parser_pin   (clk_parser),
    .clk_reg_pin      (clk_reg),
    .clk_scan         (clk_scan),
    .pll_bypass       (pll_bypass),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .rst_parser_n     (rst_parser_n),
    .rst_reg_n        (rst_reg_n),
    .clk_core         (clk_core),
    .clk_parser       (clk_parser_root),
    .clk_reg          (clk_reg_root),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_n       (core_rst_n),
    .core_rst_reg_n   (core_rst_reg_n),
    .parser_rst_n     (parser_rst_n),
    .reg_rst_n        (reg_rst_n),
    .pll_ctrl_rst_n   (pll_ctrl_rst_n)
  );

  // Forward the core clock from its own cell beside the report port
  hhd_clock_mux u_clk_core_out (
    .clk0    (clk_core),
    .clk1    (1'b0),
    .clk2    (1'b0),
    .select0 (1'b1),
    .select1 (1'b0),
    .select2 (1'b0),
    .clk_out (clk_core_out)
  );

  // PLL control
  logic [15:0] pll_write_data;
  logic        pll_write_control;
  logic        pll_write_div_int;
  logic        pll_write_div_num;
  logic        pll_write_div_den;
  logic        pll_lock_timeout;
  logic        pll_lock_lost;

  hhd_pll_ctrl u_pll_ctrl (
    .clk           (clk_reg_root),
    .rst_n         (pll_ctrl_rst_n),
    .test_mode     (test_mode),
    .write_data    (pll_write_data),
    .write_control (pll_write_control),
    .write_div_int (pll_write_div_int),
    .write_div_num (pll_write_div_num),
    .write_div_den (pll_write_div_den),
    .pll_lock      (pll_lock),
    .pll_reset     (pll_reset),
    .div_int       (pll_div_int),
    .div_num       (pll_div_num),
    .div_den       (pll_div_den),
    .lock          (pll_lock_synced),
    .lock_timeout  (pll_lock_timeout),
    .lock_lost     (pll_lock_lost)
  );

  // Ingress, one per stream
  logic [3:0]   pair_valid;
  logic [127:0] pair_src;
  logic [127:0] pair_dst;
  logic [127:0] parity_errors;
  logic [127:0] overflows;

  hhd_ingress u_ingress0 (
    .clk_parser       (clk_parser_root),
    .parser_rst_n     (parser_rst_n),
    .desc_valid       (desc0_valid),
    .desc_data        (desc0_data),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n[4]),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid[0]),
    .pair_src         (pair_src[0*32 +: 32]),
    .pair_dst         (pair_dst[0*32 +: 32]),
    .parity_errors    (parity_errors[0*32 +: 32]),
    .overflows        (overflows[0*32 +: 32])
  );

  hhd_ingress u_ingress1 (
    .clk_parser       (clk_parser_root),
    .parser_rst_n     (parser_rst_n),
    .desc_valid       (desc1_valid),
    .desc_data        (desc1_data),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n[5]),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid[1]),
    .pair_src         (pair_src[1*32 +: 32]),
    .pair_dst         (pair_dst[1*32 +: 32]),
    .parity_errors    (parity_errors[1*32 +: 32]),
    .overflows        (overflows[1*32 +: 32])
  );

  hhd_ingress u_ingress2 (
    .clk_parser       (clk_parser_root),
    .parser_rst_n     (parser_rst_n),
    .desc_valid       (desc2_valid),
    .desc_data        (desc2_data),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n[6]),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid[2]),
    .pair_src         (pair_src[2*32 +: 32]),
    .pair_dst         (pair_dst[2*32 +: 32]),
    .parity_errors    (parity_errors[2*32 +: 32]),
    .overflows        (overflows[2*32 +: 32])
  );

  hhd_ingress u_ingress3 (
    .clk_parser       (clk_parser_root),
    .parser_rst_n     (parser_rst_n),
    .desc_valid       (desc3_valid),
    .desc_data        (desc3_data),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n[7]),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid[3]),
    .pair_src         (pair_src[3*32 +: 32]),
    .pair_dst         (pair_dst[3*32 +: 32]),
    .parity_errors    (parity_errors[3*32 +: 32]),
    .overflows        (overflows[3*32 +: 32])
  );

  // Window timer
  logic [31:0] cfg_window;
  logic [15:0] cfg_sample;
  logic [15:0] cfg_capture;
  logic [15:0] cfg_report;
  logic [31:0] window_number;
  logic [3:0]  win_tick;
  logic [63:0] slice_sample;
  logic [63:0] slice_capture;
  logic [63:0] slice_report;

  hhd_window_timer u_timer (
    .clk           (clk_core),
    .rst_n         (core_rst_n[TIMER_RESET]),
    .cfg_window    (cfg_window),
    .cfg_sample    (cfg_sample),
    .cfg_capture   (cfg_capture),
    .cfg_report    (cfg_report),
    .window_number (window_number),
    .win_tick      (win_tick),
    .slice_sample  (slice_sample),
    .slice_capture (slice_capture),
    .slice_report  (slice_report)
  );

  // Slices
  logic [3:0]   rep_valid;
  logic [3:0]   rep_ready;
  logic [127:0] rep_key;
  logic [63:0]  rep_est;
  logic [3:0]   rep_last;
  logic [11:0]  stat_sel;
  logic [127:0] stat_value;

  hhd_slice u_slice0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[0]),
    .pair_valid  (pair_valid[0]),
    .pair_src    (pair_src[0*32 +: 32]),
    .pair_dst    (pair_dst[0*32 +: 32]),
    .win_tick    (win_tick[0]),
    .cfg_sample  (slice_sample[0*16 +: 16]),
    .cfg_capture (slice_capture[0*16 +: 16]),
    .cfg_report  (slice_report[0*16 +: 16]),
    .rep_valid   (rep_valid[0]),
    .rep_ready   (rep_ready[0]),
    .rep_key     (rep_key[0*32 +: 32]),
    .rep_est     (rep_est[0*16 +: 16]),
    .rep_last    (rep_last[0]),
    .stat_sel    (stat_sel[0*3 +: 3]),
    .stat_value  (stat_value[0*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  hhd_slice u_slice1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[1]),
    .pair_valid  (pair_valid[1]),
    .pair_src    (pair_src[1*32 +: 32]),
    .pair_dst    (pair_dst[1*32 +: 32]),
    .win_tick    (win_tick[1]),
    .cfg_sample  (slice_sample[1*16 +: 16]),
    .cfg_capture (slice_capture[1*16 +: 16]),
    .cfg_report  (slice_report[1*16 +: 16]),
    .rep_valid   (rep_valid[1]),
    .rep_ready   (rep_ready[1]),
    .rep_key     (rep_key[1*32 +: 32]),
    .rep_est     (rep_est[1*16 +: 16]),
    .rep_last    (rep_last[1]),
    .stat_sel    (stat_sel[1*3 +: 3]),
    .stat_value  (stat_value[1*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  hhd_slice u_slice2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[2]),
    .pair_valid  (pair_valid[2]),
    .pair_src    (pair_src[2*32 +: 32]),
    .pair_dst    (pair_dst[2*32 +: 32]),
    .win_tick    (win_tick[2]),
    .cfg_sample  (slice_sample[2*16 +: 16]),
    .cfg_capture (slice_capture[2*16 +: 16]),
    .cfg_report  (slice_report[2*16 +: 16]),
    .rep_valid   (rep_valid[2]),
    .rep_ready   (rep_ready[2]),
    .rep_key     (rep_key[2*32 +: 32]),
    .rep_est     (rep_est[2*16 +: 16]),
    .rep_last    (rep_last[2]),
    .stat_sel    (stat_sel[2*3 +: 3]),
    .stat_value  (stat_value[2*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  hhd_slice u_slice3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[3]),
    .pair_valid  (pair_valid[3]),
    .pair_src    (pair_src[3*32 +: 32]),
    .pair_dst    (pair_dst[3*32 +: 32]),
    .win_tick    (win_tick[3]),
    .cfg_sample  (slice_sample[3*16 +: 16]),
    .cfg_capture (slice_capture[3*16 +: 16]),
    .cfg_report  (slice_report[3*16 +: 16]),
    .rep_valid   (rep_valid[3]),
    .rep_ready   (rep_ready[3]),
    .rep_key     (rep_key[3*32 +: 32]),
    .rep_est     (rep_est[3*16 +: 16]),
    .rep_last    (rep_last[3]),
    .stat_sel    (stat_sel[3*3 +: 3]),
    .stat_value  (stat_value[3*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  assign scan_out[19:16] = '0;

  // Merge and report queue
  logic        packet_valid;
  logic        packet_header;
  logic [63:0] packet_data;
  logic [31:0] packets_dropped;

  hhd_merge u_merge (
    .clk           (clk_core),
    .rst_n         (core_rst_n[MERGE_RESET]),
    .scan_en       (scan_en),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_key       (rep_key),
    .rep_est       (rep_est),
    .rep_last      (rep_last),
    .packet_valid  (packet_valid),
    .packet_header (packet_header),
    .packet_data   (packet_data)
  );

  hhd_report_queue u_queue (
    .clk             (clk_core),
    .rst_n           (core_rst_n[QUEUE_RESET]),
    .rst_async_n     (core_rst_async_n),
    .test_mode       (test_mode),
    .packet_valid    (packet_valid),
    .packet_header   (packet_header),
    .packet_data     (packet_data),
    .packets_dropped (packets_dropped),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // Register port
  hhd_regport u_regport (
    .clk_reg           (clk_reg_root),
    .reg_rst_n         (reg_rst_n),
    .pll_ctrl_rst_n    (pll_ctrl_rst_n),
    .core_rst_reg_n    (core_rst_reg_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .pll_write_data    (pll_write_data),
    .pll_write_control (pll_write_control),
    .pll_write_div_int (pll_write_div_int),
    .pll_write_div_num (pll_write_div_num),
    .pll_write_div_den (pll_write_div_den),
    .pll_reset         (pll_reset),
    .pll_div_int       (pll_div_int),
    .pll_div_num       (pll_div_num),
    .pll_div_den       (pll_div_den),
    .pll_lock          (pll_lock_synced),
    .pll_lock_timeout  (pll_lock_timeout),
    .pll_lock_lost     (pll_lock_lost),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n[REGPORT_RESET]),
    .core_rst_async_n  (core_rst_async_n),
    .cfg_window        (cfg_window),
    .cfg_sample        (cfg_sample),
    .cfg_capture       (cfg_capture),
    .cfg_report        (cfg_report),
    .window_number     (window_number),
    .packets_dropped   (packets_dropped),
    .parity_errors     (parity_errors),
    .overflows         (overflows),
    .stat_sel          (stat_sel),
    .stat_value        (stat_value)
  );

endmodule
