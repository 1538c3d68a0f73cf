# cr_slice timing after the clock tree

# Clock the staging macros from a branch of their own off the register
# tree's root, ahead of the registers (19 to 40 ps at SS, trial-spine-1).
# The macro model needs 50 ps of hold at its inputs, while the read paths
# had 85 ps of setup to spare and the write paths 153 ps (slice-vias-1).
cr_branch_macro_clocks clkbuf_root_clk BUFx12_ASAP7_75t_R

# split the ring_clk leaves that span the block
source $::env(CR_FLOW_DIR)/lib/clock_leaves.tcl
cr_split_far_sinks clknet_*ring_clk 30 BUFx12_ASAP7_75t_R

# Order each scan chain leaf by leaf (CR_SCAN_LEAF_ORDER = 1), so that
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
