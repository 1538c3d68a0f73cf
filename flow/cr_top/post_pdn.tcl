# cr_top: after the power grid
#
# The slices' north pins are M5 and 0.43 um apart, and the north strip's
# M6 strap runs 0.16 um above them: the core grid's M5 straps must stand in
# the gaps of the pin field (top-route-4 stopped at 42 spacing faults
# between those pins and the straps).
source $::env(CR_FLOW_DIR)/lib/pdn.tcl
cr_clear_pin_fields cr_slice
