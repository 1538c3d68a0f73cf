# cr_slice clock tree set-up

# Estimate clock wires on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, so that the tree is built for the layer it is routed on.
set_wire_rc -clock -layer M5

# put the macros on the register tree after it is built
source $::env(CR_FLOW_DIR)/lib/macro_clocks.tcl
cr_detach_macro_clocks fakeram7_256x34 clk
