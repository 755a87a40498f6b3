include = ["signoff/hhd_cluster.limits.toml", "signoff/hhd_cluster.bumps.toml"]
design = "design.json"

[files]
synth = "build/hhd_cluster/1_synth.v"
def = "build/hhd_cluster/final.def"
gds = "build/hhd_cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hhd_cluster_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/hhd_cluster_bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hhd_cluster_capture.sdc"]

# Macros
[[macro]]
name = "hhd_slice"
lef = "build/hhd_slice/hhd_slice.lef"
gds = "build/hhd_slice/final.gds"
lib = { slow = "build/hhd_slice/hhd_slice_ss.lib", typical = "build/hhd_slice/hhd_slice_tt.lib", fast = "build/hhd_slice/hhd_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "hhd_pll"
lef = "views/hhd_pll.lef"
lib = { slow = "views/hhd_pll_ss.lib", typical = "views/hhd_pll_tt.lib", fast = "views/hhd_pll_ff.lib" }
model = ["models/hhd_pll.sv"]

# Port budgets of the scan ports and of every port in test mode, drivers and loads
[[timing.port]]
name = ["scan_out"]
modes = ["func", "bypass"]
output_ns = [0.0, 0.067]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.write_gray_sent", "u_ingress*.read_gray", "u_ingress*.overflow_gray"]
reason = "the FIFO pointers and the overflow count cross as Gray codes, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_toggle", "u_regport.ack_toggle"]
reason = "the register handshake toggles cross through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.armed"]
gated_by = ["u_clock_root.u_core_reset_sync.stage2_n"]
reason = "core_ready follows the armed bit, which the asynchronous core reset clears because the core clock may stop in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_pll_ctrl.u_lock_sync.stage1"]
reason = "PLL lock is asynchronous to every clock and is read on clk_reg through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*.g_entry*.word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and it holds until the read pointer passes"

[[crossing]]
scheme = "qualified"
from = ["u_regport.launch_we", "u_regport.launch_addr", "u_regport.launch_wdata"]
reason = "the access registers hold from the request toggle until the acknowledge toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
reason = "the core's read data holds from before the acknowledge toggle until the next access"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["rst_n", "rst_parser_n", "rst_reg_n"]
reason = "each reset pin reaches only reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["u_clock_root.core_stage3_n", "u_clock_root.u_core_reset_sync.stage2_n", "u_clock_root.u_parser_reset_sync.stage2_n"]
reason = "each ingress domain's reset clears the other side of the FIFO through a reset synchronizer in that domain"

[[crossing]]
scheme = "reset"
modes = ["func", "bypass"]
from = ["u_clock_root.u_core_request_sync.stage2_n"]
reason = "the core reset request is released on clk_reg first and enters the core domain only through the core reset synchronizer"

# Coverage
[[coverage.exclude]]
module = "hhd_recovery"
text = ["end else if (frozen_ready) begin"]
reason = "a slice meets a new frozen copy during its walk only when its rep_ready is held past the end of the next window, and the merge takes every slice's beats within a few hundred core cycles, whatever the report port does, while windows are 4,096 cycles or more"

# Release 2.0 power target, at TT in the functional mode on the bench's
# workload run, with the four slices, derived in the plan
[[goal]]
figure = "power_mw"
max = 410
