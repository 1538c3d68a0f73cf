# Clock leaves with far loads

# Give the loads of a clock leaf that lie farther than max_distance from its
# driver a buffer beside the driver, where the leaf also clocks registers
# near the driver. The far loads' wire then hangs on that buffer, and the
# near registers see the driver's own edge. In release-8's slice,
# clknet_3_3_0_ring_clk carried 67 um of wire to a split buffer at the
# south edge, and its eight registers beside the driver read 60.5 to 68.1 ps
# of clock slew at TT, over the 60 ps limit.
proc cr_buffer_far_loads {net_pattern max_distance buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $dbu}]
  set count 0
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

    # sort the loads by distance
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    set near_registers 0
    foreach pin [$net getITerms] {
      if {$pin eq $driver} {
        continue
      }
      lassign [$pin getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $pin
      } elseif {[[[$pin getInst] getMaster] isSequential]} {
        incr near_registers
      }
    }
    if {[llength $far] == 0 || $near_registers == 0} {
      continue
    }

    # buffer the far loads beside the driver
    set pins [lmap pin $far {
      get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == [[$pin getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
      -buffer_name clock_far_$count -net_name clock_far_net_$count
    puts "clock_far_loads: $name, [llength $far] loads beyond $max_distance um on clock_far_$count beside [[$driver getInst] getName]"
    incr count
  }
  puts "clock_far_loads: $count leaves matching $net_pattern buffered"
}
