# cr_top timing after the clock tree

# hang the line-buffer macros on the register tree
cr_attach_macro_clocks clknet_leaf_*_clk_regs

# read the constraints against the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(CR_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
