# cr_top timing after the clock tree

# hang the line-buffer macros on the register tree
cr_attach_macro_clocks clknet_leaf_*_clk_regs

# split the ring_clk leaves that span the block
source $::env(CR_FLOW_DIR)/lib/clock_leaves.tcl
cr_split_far_sinks clknet_*ring_clk 30 BUFx12_ASAP7_75t_R

# read the constraints against the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(CR_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
