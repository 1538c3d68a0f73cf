# Clock leaves that span the block

# Give the sinks of a leaf net that lie far from its driver a buffer of their
# own at their centre. The tree builder clusters the few ring_clk registers
# across the whole block, and such a leaf breaks the clock slew limit once
# routed. The far sinks are first cut at the widest gap along their wider
# side until each group spans at most max_distance, and each group gets its own
# buffer: far sinks on opposite sides left their centre far from each
# (release-4: one split buffer at y = 75.9 um fed a register at y = 3.5 um
# and three at y = 95 um, and that register's clock slew was 70 ps at TT,
# over 60). The new buffers' nets are then checked again in the same way.
proc cr_split_far_sinks {net_pattern max_distance buffer_cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[string match $net_pattern [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  set count 0
  for {set round 0} {[llength $nets] > 0} {incr round} {
    if {$round >= 4} {
      error "clock_leaves: far sinks left after $round rounds on [join $nets {, }]"
    }
    set nets [cr_split_far_sinks_once $nets $max_distance $buffer_cell count]
  }
  puts "clock_leaves: split $count nets matching $net_pattern and their splits"
}

# One round of cr_split_far_sinks over the named nets. Returns the names of
# the nets that it made.
proc cr_split_far_sinks_once {names max_distance buffer_cell count_name} {
  upvar $count_name count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $dbu}]
  set made {}
  estimate_parasitics -placement
  foreach name $names {
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    foreach pin [$net getITerms] {
      if {$pin eq $driver} {
        continue
      }
      lassign [$pin getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    foreach group [cr_group_within $far $max_distance] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
      set pins [lmap item $group {
        set pin [lindex $item 0]
        get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == [[$pin getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list $x $y] -buffer_name clock_split_$count -net_name clock_split_net_$count
      puts "clock_leaves: $name, [llength $group] far sinks on clock_split_$count at ([format %.1f $x], [format %.1f $y])"
      # insert_buffer appends a number to the net name that it is given
      lappend made [[[lindex $group 0 0] getNet] getName]
      incr count
    }
  }
  return $made
}

# Cut items {key x y} (um) at the widest gap along their wider side until
# each group spans at most distance in x and y together.
proc cr_group_within {items distance} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $distance || [llength $items] == 1} {
    return [list $items]
  }
  # cut at the widest gap along the wider side
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [cr_group_within [lrange $sorted 0 [expr {$cut - 1}]] $distance] \
    [cr_group_within [lrange $sorted $cut end] $distance]]
}
