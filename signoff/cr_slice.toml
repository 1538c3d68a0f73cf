# cr_slice sign-off configuration

include = "signoff/cr_slice.limits.toml"
design = "designs/cr_slice.json"

[files]
synth = "build/cr_slice/results/1_2_yosys.v"
odb = "build/cr_slice/results/6_eco.odb"
gds = "build/cr_slice/results/6_eco.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan is stitched after placement; the RTL's scan outputs are tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH and stitches the chains by location"

# clock domain crossings (doc/interface.rst)
[[crossing]]
scheme = "synchroniser"
from = ["bist_done_q", "bist_valid_q", "u_bank_a.u_collar*.par_addr_err", "u_bank_a.u_collar*.par_data_err", "u_bank_b.u_collar*.par_addr_err", "u_bank_b.u_collar*.par_data_err", "u_node_regs.clear_toggle[0]", "u_node_regs.inject_ack", "u_node_regs.inject_request"]
reason = "MBIST status, parity flags, clear toggles and the injection handshake, each a level into a cr_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_node_regs.u_ring_rst_clk_sync.meta"]
reason = "the ring reset is synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["rst_q", "u_node_regs.u_ring_rst_clk_sync.q"]
reason = "the clk-side reset is synchronized into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bank_b.u_collar3.bist_tested", "u_bank_a.u_collar*.bist_fail", "u_bank_b.u_collar*.bist_fail"]
to = ["u_node_regs.tested_copy", "u_node_regs.fail_copy"]
reason = "the MBIST flags are held once done rises, and are copied on the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_node_regs.inject_select"]
to = ["u_node_regs.inject_addr", "u_node_regs.inject_data", "u_node_regs.inject_macro"]
reason = "the selection is held while the request is up, and is taken on the synchronized request"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied in cr_top and never changes"

[[mode]]
name = "func"
sdc = ["constraints/cr_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cr_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cr_slice.shift.sdc"]

# Port budgets, one set for all four placements (doc/implementation.rst)
# the hop's hold is closed in the top's stage-2 rows (constraints/cr_slice.func.sdc)
[[timing.port]]
name = "bc_*"
input_ns = [0.04, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "col_*"
output_ns = [0.0, 0.42]
load_ff = 4

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

# scan pins outside shift mode keep half the period, as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.455]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
