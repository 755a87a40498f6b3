include = "signoff/hhd_slice.limits.toml"
design = "designs/hhd_slice.json"

[files]
synth = "build/hhd_slice/1_synth.v"
def = "build/hhd_slice/final.def"
gds = "build/hhd_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hhd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hhd_slice_capture.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Port budgets, drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Release 2.0 power target, at TT in the functional mode on the bench's
# workload run, derived in the plan
[[goal]]
figure = "power_mw"
max = 95
