# cr_slice timing after the clock tree

# hang the macros on the register tree
cr_attach_macro_clocks clknet_leaf_*_clk_regs

# Read the constraints again, now that the port budgets can refer to the
# built tree's mean arrival, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(CR_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
