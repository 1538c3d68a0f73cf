# cr_top clock tree set-up

# Drop any placement fence that is left. They only guide global placement
# (place_guides.tcl drops them before legalizing), and the tree's buffers,
# which join no group, could not be legalized inside them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "pre_cts: [llength [$block getRegions]] placement fences left"

# estimate clock wires on M5, as in the slice
set_wire_rc -clock -layer M5

# Put the line-buffer macros on the register tree after it is built. The
# slices stay on the macro tree, which the tree builder balances with the
# insertion that their views give.
source $::env(CR_FLOW_DIR)/lib/macro_clocks.tcl
cr_detach_macro_clocks fakeram7_256x34 clk

# With CR_SLICE_CLOCKS = 1, leave the slices' clk pins and their stage
# registers to the matched tree of post_cts.tcl (a trial).
if {[env_var_equals CR_SLICE_CLOCKS 1]} {
  source $::env(CR_FLOW_DIR)/cr_top/slice_clocks.tcl
  cr_detach_slice_clocks clk {u_slice0 u_slice1 u_slice2 u_slice3}
}
