kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.hhd_pll = 6.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.672

[[timing.clock]]
name = "clk_parser"
modes = ["func", "bypass"]
period_ns = 0.714

[[timing.clock]]
name = "clk_ref"
modes = ["func", "bypass"]
period_ns = 6.4

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bypass"]
period_ns = 5.0

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 10.0

[[timing.port]]
name = "desc*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.360]
against = "pin"

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "bypass"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_pair_rate_mpps"
min = 4760

[[goal]]
figure = "die_area_um2"
max = 124415
