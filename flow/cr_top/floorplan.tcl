# cr_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

proc cr_snap {value grid} {
  return [format %.3f [expr {$grid * round($value / $grid)}]]
}

proc cr_inst_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# slice outline from its abstract
set slice_master [[ord::get_db] findMaster cr_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts "cr_top: slice outline $slice_width x $slice_height um"

# place the slices in a row under the north strip
# Their x stays on the 0.048 um M5 grid so that the slice's column pins and
# the top's pins above them share tracks.
set slice_y [cr_snap [expr {$die_height - $::env(CR_NORTH_STRIP) - $slice_height}] 0.001]
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {$::env(CR_WEST_MARGIN) + $slice * ($slice_width + $::env(CR_SLICE_CHANNEL))}]
  place_inst -name u_slice$slice -location [list [cr_snap $x 0.048] $slice_y] \
    -orientation R0 -status FIRM
  puts "cr_top: u_slice$slice at [cr_inst_box [$block findInst u_slice$slice]]"
}

# find the line-buffer macros by instance name
set rams {}
foreach inst [$block getInsts] {
  if {[regexp {^u_linebuf[./]u_ram([0-7])[./]} [$inst getName] -> index]} {
    dict set rams $index $inst
  }
}
if {[dict size $rams] != 8} {
  error "cr_top: expected 8 line-buffer macros under u_linebuf, found [dict size $rams]"
}

# place two groups of facing pairs under the slice channels
# Each pair is FN then N, so that both pin edges face the channel between
# them. Group 0 (u_ram0 to 3) sits under the channel between slices 0 and 1,
# group 1 (u_ram4 to 7) under the channel between slices 2 and 3.
set ram_master [[dict get $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set group_width [expr {4 * $ram_width + 2 * $::env(CR_RAM_CHANNEL)}]
foreach {group west_slice} {0 0 1 2} {
  set channel_centre [expr {([lindex [cr_inst_box [$block findInst u_slice$west_slice]] 2] \
    + [lindex [cr_inst_box [$block findInst u_slice[expr {$west_slice + 1}]]] 0]) / 2.0}]
  set x [cr_snap [expr {$channel_centre - $group_width / 2.0}] 0.054]
  for {set pair 0} {$pair < 2} {incr pair} {
    set west_ram [dict get $rams [expr {4 * $group + 2 * $pair}]]
    set east_ram [dict get $rams [expr {4 * $group + 2 * $pair + 1}]]
    place_inst -name [$west_ram getName] -location [list $x $::env(CR_RAM_Y)] \
      -orientation MY -status FIRM
    set x [cr_snap [expr {$x + $ram_width + $::env(CR_RAM_CHANNEL)}] 0.054]
    place_inst -name [$east_ram getName] -location [list $x $::env(CR_RAM_Y)] \
      -orientation R0 -status FIRM

    # Round the next pair up to the site grid: the macro's 8.93 um width
    # is off the grid, and rounding to nearest let two macros overlap.
    set x [format %.3f [expr {0.054 * ceil(($x + $ram_width) / 0.054 - 1e-9)}]]
  }
}

# check that no two macros overlap
dict for {index ram} $rams {
  lassign [cr_inst_box $ram] low_x low_y high_x high_y
  dict for {other_index other} $rams {
    if {$other_index <= $index} {
      continue
    }
    lassign [cr_inst_box $other] other_low_x other_low_y other_high_x other_high_y
    if {$low_x < $other_high_x && $other_low_x < $high_x && $low_y < $other_high_y && $other_low_y < $high_y} {
      error "cr_top: [$ram getName] overlaps [$other getName]"
    }
  }
}

# check that no macro sits under a broadcast pin field
foreach slice {0 1 2 3} {
  set inst [$block findInst u_slice$slice]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[string match bc_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box xMin] / double($dbu))}]
      set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
  }
  puts [format "cr_top: u_slice%d broadcast pins from %.2f to %.2f um" $slice $low $high]
  dict for {index ram} $rams {
    lassign [cr_inst_box $ram] ram_low - ram_high -
    if {$ram_low < $high && $ram_high > $low} {
      error "cr_top: line-buffer macro $index lies under the broadcast pins of u_slice$slice"
    }
  }
}

source $::env(CR_FLOW_DIR)/cr_top/pins.tcl
