# cr_top sign-off configuration

include = ["signoff/cr_top.limits.toml", "signoff/cr_top.power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cr_top/results/1_2_yosys.v"
odb = "build/cr_top/results/6_eco.odb"
gds = "build/cr_top/results/6_eco.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "cr_slice"
lef = "build/cr_slice/results/cr_slice.lef"
gds = "build/cr_slice/results/6_eco.gds"
lib = { slow = "build/cr_slice/results/cr_slice_slow.lib", typical = "build/cr_slice/results/cr_slice_typical.lib", fast = "build/cr_slice/results/cr_slice_fast.lib" }

# Scan is stitched after placement; the RTL's scan outputs are tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH and stitches the chains by location"

# Once loaded, len_two holds 32 to 36 (the lanes of two pops), so its bit 5
# is always 1 and synthesis sweeps that flop.
[[retimed]]
registers = ["u_sched.u_stage_seq.len_two[5]"]
reason = "a constant once loaded (32 to 36 lanes): synthesis sweeps the flop, and what it feeds rests on the random runs"

# clock domain crossings (doc/interface.rst); the list follows the first
# crossings run on the top (drafts in crossings/unlisted.toml)
[[crossing]]
scheme = "synchroniser"
from = ["u_linebuf.u_collar*.par_addr_err", "u_linebuf.u_collar*.par_data_err", "u_mbist.bist_done", "u_mbist.bist_valid", "u_node_regs.clear_toggle", "u_node_regs.inject_ack", "u_node_regs.inject_request", "u_sched.u_desc_check.desc_err"]
reason = "MBIST status, parity and descriptor error flags, clear toggles and the injection handshake, each a level into a cr_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "the main reset is synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
reason = "the ring reset is synchronized into ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_node_regs.u_ring_rst_clk_sync.q", "u_ring_rst_sync.stage2", "u_rst_sync.stage2"]
reason = "each synchronized reset is synchronized again into the other clock by cr_node_regs"

[[crossing]]
scheme = "other"
from = ["slice_ring_rst_n"]
to = ["u_slice*.ring_rst_n"]
reason = "a ring_clk register drives each slice's ring reset; inside the slice it resets ring_clk registers and is synchronized into clk, a crossing that cr_slice's own sign-off judges"

[[crossing]]
scheme = "qualified"
from = ["u_linebuf.u_collar*.bist_tested", "u_linebuf.u_collar*.bist_fail"]
to = ["u_node_regs.tested_copy", "u_node_regs.fail_copy"]
reason = "the MBIST flags are held once done rises, and are copied on the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_node_regs.inject_select"]
to = ["u_node_regs.inject_addr", "u_node_regs.inject_data", "u_node_regs.inject_macro"]
reason = "the selection is held while the request is up, and is taken on the synchronized request"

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
