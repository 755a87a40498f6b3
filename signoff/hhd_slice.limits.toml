kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.672

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 10.0

[[goal]]
figure = "bench_pair_rate_mpps"
min = 1488

[[goal]]
figure = "die_area_um2"
max = 21708
