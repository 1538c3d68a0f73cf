# cr_slice timing after the clock tree

# Clock the staging macros from a branch of their own off the register
# tree's root, about one tree level (45 ps at SS) ahead of the registers.
# The macro model needs 50 ps of hold at its inputs, while the read paths
# had 85 ps of setup to spare and the write paths 153 ps (slice-vias-1).
cr_branch_macro_clocks clkbuf_0_clk_regs BUFx12_ASAP7_75t_R

# split the ring_clk leaves that span the block
source $::env(CR_FLOW_DIR)/lib/clock_leaves.tcl
cr_split_far_sinks clknet_*ring_clk 30 BUFx12_ASAP7_75t_R

# With CR_CENTRE_BRANCHES = 1, move each branch buffer of the register
# tree that stands more than 20 um from its loads to their centre, as the
# top does (a trial; off in the flow). release-2's slice left
# clkbuf_4_6__f_clk_regs 52.6 um from its seven leaves.
if {[env_var_equals CR_CENTRE_BRANCHES 1]} {
  source $::env(CR_FLOW_DIR)/lib/clock_branches.tcl
  cr_centre_branch_buffers clk_regs 3 20 {0 _f}
}

# With CR_RAISE_GATE_CLOCKS = 1, clock every clock gate from one level
# above its leaf (a trial; off in the flow).
if {[env_var_equals CR_RAISE_GATE_CLOCKS 1]} {
  source $::env(CR_FLOW_DIR)/lib/clock_gates.tcl
  cr_raise_gate_clocks *
}

# With CR_SCAN_LEAF_ORDER = 1, order each scan chain leaf by leaf, so that
# fewer scan hops cross between leaves and need hold buffers.
if {[env_var_equals CR_SCAN_LEAF_ORDER 1]} {
  source $::env(CR_FLOW_DIR)/scan/scan_leaf_order.tcl
  cr_scan_order_by_leaf
}

# Read the constraints again, now that the port budgets can refer to the
# built tree's mean arrival, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(CR_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
