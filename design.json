{
  "top": "hhd_cluster",
  "files": [
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_sram_2p.sv",
    "rtl/hhd_sync.sv",
    "rtl/hhd_reset_sync.sv",
    "rtl/hhd_clock_mux.sv",
    "rtl/hhd_slice_hash.sv",
    "rtl/hhd_bitarray.sv",
    "rtl/hhd_weight.sv",
    "rtl/hhd_row.sv",
    "rtl/hhd_candidates.sv",
    "rtl/hhd_recovery.sv",
    "rtl/hhd_slice_stats.sv",
    "rtl/hhd_slice.sv",
    "rtl/hhd_clock_root.sv",
    "rtl/hhd_pll_ctrl.sv",
    "rtl/hhd_ingress.sv",
    "rtl/hhd_window_timer.sv",
    "rtl/hhd_merge.sv",
    "rtl/hhd_report_queue.sv",
    "rtl/hhd_regport.sv",
    "rtl/hhd_cluster.sv",
    "views/hhd_pll_stub.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_parser", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "clk_ref", "period_ns": 6.4, "target_ns": 6.4},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_parser_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hhd_cluster_tb",
    "files": ["tb/hhd_model_pkg.sv", "tb/hhd_cluster_model_pkg.sv", "tb/hhd_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=settings +seed=1", "+test=parity +seed=2", "+test=resets +seed=3", "+test=reset_sweep +seed=4", "+test=modes +seed=5", "+test=tables +seed=6", "+test=lock_lost +seed=7", "+test=scan_traffic +seed=8"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hhd_model_pkg.sv",
  "macros": ["hhd_slice", "fakeregfile_128x64", "hhd_pll"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hhd_cluster/cluster.mk",
    "sdc": ["constraints/hhd_cluster_func.sdc"]
  },
  "goal": {"figure": "bench_pair_rate_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
