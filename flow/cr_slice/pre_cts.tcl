# cr_slice clock tree set-up

# Estimate clock wires on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, so that the tree is built for the layer it is routed on.
set_wire_rc -clock -layer M5

# put the macros on the register tree after it is built
source $::env(CR_FLOW_DIR)/lib/macro_clocks.tcl
cr_detach_macro_clocks fakeram7_256x34 clk

# Build the clk register tree here. The tree builder then builds ring_clk
# only (CTS_ARGS names its net).
source $::env(CR_FLOW_DIR)/lib/clock_tree.tcl
cr_build_register_tree clk {20 8} {north 2 south 1} {
  leaf BUFx12f_ASAP7_75t_L mid BUFx12f_ASAP7_75t_L trunk BUFx24_ASAP7_75t_L
  spine BUFx24_ASAP7_75t_L root BUFx24_ASAP7_75t_L
  leaf_gate ICGx4_ASAP7_75t_L mid_gate ICGx5_ASAP7_75t_L
}

# Balance the tree by sizing its drivers, twice from the trunks down, at
# SS and FF together.
set_propagated_clock [all_clocks]
cr_balance_tree {trunk mid leaf mid leaf} [cr_tree_candidates]
