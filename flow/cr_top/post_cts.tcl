# cr_top timing after the clock tree

# Hang each line-buffer macro on a buffer of its own, fed from the net above
# the nearest register leaf. Hung on a leaf itself, a macro's clock pin 40 to
# 50 um away slowed that leaf's edges to 81 ps at TT (top-route-5).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lassign [[$inst findITerm Y] getAvgXY] ok x y
    lappend leaves [list [[$inst findITerm A] getNet] $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "post_cts: no register leaf buffer found"
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set count 0
foreach pin $::cr_macro_clock_pins {
  lassign [$pin getAvgXY] ok x y
  set parent ""
  set best 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set parent $net
      set best $distance
    }
  }

  # place the buffer just outside the macro's pin edge
  set macro [$pin getInst]
  set box [$macro getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x + $side * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$macro getName] on clkbuf_macro_$count under [$parent getName]"
  incr count
}
global_connect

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
