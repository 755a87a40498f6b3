models/fakeregfile_128x64.v
rtl/hhd_clock_gate.sv
rtl/hhd_sram_2p.sv
rtl/hhd_slice_hash.sv
rtl/hhd_bitarray.sv
rtl/hhd_weight.sv
rtl/hhd_row.sv
rtl/hhd_candidates.sv
rtl/hhd_recovery.sv
rtl/hhd_slice_stats.sv
rtl/hhd_slice.sv
tb/hhd_model_pkg.sv
tb/hhd_slice_tb.sv
