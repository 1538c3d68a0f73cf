# Clock leaves that span the block

# Give the sinks of a leaf net that lie far from its driver a buffer of their
# own at their centre. The tree builder clusters the few ring_clk registers
# across the whole block, and such a leaf breaks the clock slew limit once
# routed.
proc cr_split_far_sinks {net_pattern max_distance buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $dbu}]
  set count 0
  estimate_parasitics -placement
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match $net_pattern $name]} {
      continue
    }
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
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
      if {$pin eq $driver} {
        continue
      }
      lassign [$pin getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == [[$pin getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {$sum_x / double([llength $far]) / $dbu}]
    set y [expr {$sum_y / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $far \
      -location [list $x $y] -buffer_name clock_split_$count -net_name clock_split_net_$count
    puts "clock_leaves: $name, [llength $far] far sinks on clock_split_$count at ([format %.1f $x], [format %.1f $y])"
    incr count
  }
  puts "clock_leaves: split $count nets matching $net_pattern"
}
