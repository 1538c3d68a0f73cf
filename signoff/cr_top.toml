# cr_top sign-off configuration

include = "signoff/cr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cr_top/results/1_2_yosys.v"
odb = "build/cr_top/results/6_final.odb"
gds = "build/cr_top/results/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "cr_slice"
lef = "build/cr_slice/results/cr_slice.lef"
gds = "build/cr_slice/results/6_final.gds"
lib = { slow = "build/cr_slice/results/cr_slice_slow.lib", typical = "build/cr_slice/results/cr_slice_typical.lib", fast = "build/cr_slice/results/cr_slice_fast.lib" }

# Scan is stitched after placement; the RTL's scan outputs are tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH and stitches the chains by location"

[[mode]]
name = "func"
sdc = ["constraints/cr_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cr_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cr_top.shift.sdc"]

# Scan pins outside shift mode keep a budget, because the scan flops' scan
# inputs are timed whatever scan_en holds.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

# Nothing samples the scan outputs outside shift mode.
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.1]
load_ff = 10

# Stream and column ports keep their budgets in shift mode.
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "col_*"
modes = ["shift"]
output_ns = [0.0, 0.320]
load_ff = 4
