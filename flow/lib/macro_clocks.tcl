# Macro clock pins on the register tree

# Take the clock pins of the named masters off their nets. The tree builder
# would give them a macro tree of their own, clocked well before the
# registers that they exchange data with.
proc cr_detach_macro_clocks {masters pin_name} {
  set ::cr_macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    lappend ::cr_macro_clock_pins $pin
    $pin disconnect
  }
  puts "macro_clocks: took [llength $::cr_macro_clock_pins] macro clock pins off the clock net"
}

# Give each detached pin a buffer of its own just outside the macro's pin
# edge, fed from the net that lies levels_up above the nearest register leaf.
# A macro hung on a leaf itself slows that leaf's edges, since its clock pin
# lies 20 to 50 um from the leaf's registers.
proc cr_buffer_macro_clocks {leaf_buffer_pattern levels_up buffer_cell {exclude_pattern ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # find the register leaves and their drivers' input nets
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $leaf_buffer_pattern [$inst getName]]
        || ($exclude_pattern ne "" && [string match $exclude_pattern [$inst getName]])} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] ok x y
    set net [[$inst findITerm A] getNet]
    for {set level 1} {$level < $levels_up} {incr level} {
      set net [[[$net getFirstOutput] getInst] findITerm A]
      set net [$net getNet]
    }
    lappend leaves [list $net $x $y]
  }
  if {[llength $leaves] == 0} {
    error "macro_clocks: no instance matches $leaf_buffer_pattern"
  }

  # buffer each macro under its nearest leaf's ancestor
  set master [[ord::get_db] findMaster $buffer_cell]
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
    puts "macro_clocks: [$macro getName] on clkbuf_macro_$count under [$parent getName]"
    incr count
  }
  global_connect
}

# Give the detached pins a branch of their own off the root net: one buffer
# beside the root's driver, and under it a buffer beside each macro. Hung
# lower in the tree, each macro's wire loaded the branch it joined and made
# that branch's registers late, so the slice's port registers spread 54 ps
# about their mean against 45.5 ps (clean-1).
proc cr_branch_macro_clocks {root_buffer buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst $root_buffer]
  if {$root eq "NULL"} {
    error "macro_clocks: no root buffer $root_buffer"
  }
  set root_net [[$root findITerm Y] getNet]
  set master [[ord::get_db] findMaster $buffer_cell]

  # branch buffer beside the root's driver
  lassign [$root getLocation] root_x root_y
  set branch [odb::dbInst_create $block $master clkbuf_macro_branch]
  set branch_net [odb::dbNet_create $block clknet_macro_branch]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $root_x [expr {$root_y + round(0.27 * $dbu)}]
  $branch setPlacementStatus PLACED

  # one buffer just outside each macro's pin edge
  set count 0
  foreach pin $::cr_macro_clock_pins {
    lassign [$pin getAvgXY] ok x y
    set macro [$pin getInst]
    set box [$macro getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x + $side * $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts "macro_clocks: [$macro getName] on clkbuf_macro_$count under clkbuf_macro_branch"
    incr count
  }
  global_connect
}
