models/fakeregfile_128x64.v
models/hhd_pll.sv
rtl/hhd_clock_gate.sv
rtl/hhd_sram_2p.sv
rtl/hhd_sync.sv
rtl/hhd_reset_sync.sv
rtl/hhd_clock_mux.sv
rtl/hhd_slice_hash.sv
rtl/hhd_bitarray.sv
rtl/hhd_weight.sv
rtl/hhd_row.sv
rtl/hhd_candidates.sv
rtl/hhd_recovery.sv
rtl/hhd_slice_stats.sv
rtl/hhd_slice.sv
rtl/hhd_clock_root.sv
rtl/hhd_pll_ctrl.sv
rtl/hhd_ingress.sv
rtl/hhd_window_timer.sv
rtl/hhd_merge.sv
rtl/hhd_report_queue.sv
rtl/hhd_regport.sv
rtl/hhd_cluster.sv
tests/four_state/four_state_srams.sv
tests/four_state/four_state_slice.sv
tests/four_state/four_state_cluster.sv
tests/four_state/four_state_tb.sv
