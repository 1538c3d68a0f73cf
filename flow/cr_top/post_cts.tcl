# cr_top timing after the clock tree

# Line up the slices' clock trees. The tree builder hangs the four slices in
# pairs on two buffers, but left them off centre, and the slices' clk pins
# arrived 89 ps apart at SS with 139 to 310 ps of slew (top-route-5). Each
# buffer that feeds only slices moves to the centre of the pins that it
# feeds, and each pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_clocks [expr {[env_var_equals CR_SLICE_CLOCKS 1] ? {ring_clk} : {clk ring_clk}}]
foreach clock $slice_clocks {
  # walk up from each pin and note the pins below each buffer
  set feeds [dict create]
  set upstream [dict create]
  foreach index {0 1 2 3} {
    set pin [[$block findInst u_slice$index] findITerm $clock]
    lassign [$pin getAvgXY] ok x y
    set net [$pin getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [[$net getFirstOutput] getInst]
      dict lappend feeds [$driver getName] [list $x $y]
      set net [[$driver findITerm A] getNet]
      if {[llength [$net getBTerms]] == 0} {
        dict set upstream [$driver getName] [[[$net getFirstOutput] getInst] getName]
      }
    }
  }

  # Put the buffer nearest the pins at their centre, and a buffer above it
  # that feeds the same pins half way to its own driver.
  set placed [dict create]
  dict for {name points} $feeds {
    if {[llength $points] == 4 || [dict exists $placed $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $points])}]
    set y [expr {round($sum_y / [llength $points]) - 2 * $dbu}]
    set chain $name
    while {[dict exists $upstream [lindex $chain end]]
           && [llength [dict get $feeds [dict get $upstream [lindex $chain end]]]] == [llength $points]} {
      lappend chain [dict get $upstream [lindex $chain end]]
    }
    set top_driver ""
    if {[dict exists $upstream [lindex $chain end]]} {
      set top_driver [$block findInst [dict get $upstream [lindex $chain end]]]
    }
    set steps [llength $chain]
    for {set step 0} {$step < $steps} {incr step} {
      set inst [$block findInst [lindex $chain $step]]
      set to_x $x
      set to_y $y
      if {$top_driver ne ""} {
        lassign [$top_driver getLocation] driver_x driver_y
        set to_x [expr {round($x + ($driver_x - $x) * double($step) / $steps)}]
        set to_y [expr {round($y + ($driver_y - $y) * double($step) / $steps)}]
      }
      $inst setLocation $to_x $to_y
      dict set placed [lindex $chain $step] 1
      puts "post_cts: [lindex $chain $step] moved toward the centre of [llength $points] slice $clock pins"
    }
  }
}
estimate_parasitics -placement
foreach index {0 1 2 3} {
  foreach clock $slice_clocks {
    set pin [[$block findInst u_slice$index] findITerm $clock]
    lassign [$pin getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R \
      -load_pins [get_pins u_slice$index/$clock] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
      -buffer_name clkbuf_slice${index}_$clock -net_name clknet_slice${index}_$clock
  }
}

# Give each slice's clk branch a buffer half way from the pair's buffer to
# the pin's buffer. Unsplit, each of the two 59 um branches routed with 1.3
# and 2.6 kohm, and the slices' clk pins came 31 ps apart at SS (release-2).
foreach index [expr {"clk" in $slice_clocks ? {0 1 2 3} : {}}] {
  # insert_buffer appends a number to the pin buffer's name
  set pin [[$block findInst u_slice$index] findITerm clk]
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set load [$pin_buffer findITerm A]
  set driver [[$load getNet] getFirstOutput]
  lassign [$load getAvgXY] ok load_x load_y
  lassign [$driver getAvgXY] ok driver_x driver_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R \
    -load_pins [get_pins [$pin_buffer getName]/A] \
    -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {$load_y / double($dbu)}]] \
    -buffer_name clkbuf_slice${index}_clk_half -net_name clknet_slice${index}_clk_half
  puts "post_cts: clkbuf_slice${index}_clk_half half way from [[$driver getInst] getName]"
}

# With CR_SLICE_CLOCKS = 1, drive the slices' clk pins through one matched
# tree from the port, with each slice's stage registers on the buffer
# beside its pin, 25 ps after the slice's own registers (a trial).
if {"clk" ni $slice_clocks} {
  set views $::env(CR_SLICE_VIEWS_DIR)
  set insertions [dict create \
    slow [cr_view_insertion $views/cr_slice_slow.insertion clk] \
    fast [cr_view_insertion $views/cr_slice_fast.insertion clk]]
  cr_build_slice_clocks clk {u_slice0 u_slice1 u_slice2 u_slice3} $insertions 25 {
    pin BUFx24_ASAP7_75t_L pair BUFx24_ASAP7_75t_L centre BUFx24_ASAP7_75t_L root BUFx24_ASAP7_75t_L
    leaf BUFx12f_ASAP7_75t_L stage BUFx16f_ASAP7_75t_L delay BUFx12_ASAP7_75t_L tolerance 15
  }
}

# Put the register tree's branch buffers at the centre of their loads.
source $::env(CR_FLOW_DIR)/cr_top/clock_balance.tcl
set register_tree [expr {"clk" in $slice_clocks ? "clk_regs" : "clk"}]
cr_centre_branch_buffers $register_tree 3 20

# Hang each line-buffer macro on a buffer of its own, fed from the net above
# the nearest register leaf. Hung on a leaf itself, a macro's clock pin 40 to
# 50 um away slowed that leaf's edges to 81 ps at TT (top-route-5).
cr_buffer_macro_clocks clkbuf_leaf_*_$register_tree 1 BUFx12_ASAP7_75t_R *ring_clk

# split the ring_clk leaves that span the block
source $::env(CR_FLOW_DIR)/lib/clock_leaves.tcl
cr_split_far_sinks clknet_*ring_clk 30 BUFx12_ASAP7_75t_R

# Balance the register tree against the slices' registers (the slice pin
# plus the slice's own insertion at SS). In release-2 the slices' column
# registers came 24 to 68 ps after the top's, and flat timing failed.
# With the matched slice tree the register tree alone carries the balance,
# and four buffers left the slices 34.5 ps late (top-slices-1): allow eight.
cr_balance_slices clk {u_slice0 u_slice1 u_slice2 u_slice3} $::env(CR_SLICE_INSERTION) \
  BUFx12_ASAP7_75t_R 12 [expr {"clk" in $slice_clocks ? 4 : 8}]
# ring_clk alike: in release-2's flat timing the slices' ring registers came
# 77 ps after the top's at FF, and the ring_out_valid output missed hold.
cr_balance_slices ring_clk {u_slice0 u_slice1 u_slice2 u_slice3} $::env(CR_SLICE_INSERTION) \
  BUFx12_ASAP7_75t_R 12 6

# With the matched slice tree, order each scan chain leaf by leaf, so that
# the stage registers, which now come with the slices' registers rather
# than with the top's, follow one another in their chains: in
# top-slices-1 the scan hops into them took most of 4,234 hold buffers.
if {"clk" ni $slice_clocks} {
  source $::env(CR_FLOW_DIR)/scan/scan_leaf_order.tcl
  cr_scan_order_by_leaf
}

# read the constraints against the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(CR_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
