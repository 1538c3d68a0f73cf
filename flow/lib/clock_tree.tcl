# Register clock tree

# Split items {key x y} at the median of their wider side until each group
# holds at most size items. Returns a list of groups.
proc cr_bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]

  # keep group counts even on both sides
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {int(round([llength $items] * floor($groups / 2.0) / $groups))}]
  set half [expr {max(1, min([llength $items] - 1, $half))}]
  return [concat \
    [cr_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [cr_bisect [lrange $sorted $half end] $size]]
}

proc cr_centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]
  return [list $x $y]
}

# Load pin of an odb instance as an item {sta_pin x y} in microns.
proc cr_pin_item {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc cr_input_item {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [cr_pin_item $iterm]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [cr_pin_item $iterm]
    }
  }
  error "clock_tree: [$inst getName] has no clock input"
}

# Drive each group of load items from a buffer of its own at their centre.
# Returns the new buffers' input pins as items.
proc cr_buffer_groups {groups cell prefix level} {
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set index [llength $::cr_tree_buffers]
    set name ${prefix}_$index
    lassign [cr_centre $group] x y
    insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
      -location [list $x $y] -buffer_name $name -net_name clknet_$name
    set buffer [cr_new_driver [lindex $group 0 0] $name]
    lappend ::cr_tree_buffers $name
    dict lappend ::cr_tree_levels $level $name
    lappend inputs [cr_input_item $buffer]
  }
  return $inputs
}

# insert_buffer appends a number to the names that it is given
proc cr_new_driver {load_pin name} {
  set net [[sta::sta_to_db_pin $load_pin] getNet]
  set buffer [[$net getFirstOutput] getInst]
  $buffer rename $name
  $buffer setPlacementStatus PLACED
  $net rename clknet_$name
  $net setSigType CLOCK
  return $buffer
}

proc cr_move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Build the register tree of the clock net of port root_port. Every
# register hangs exactly four buffer levels below the port: leaf, mid, band
# trunk and root. A clock gate takes the place of a leaf buffer when its
# registers fit one leaf, and of a mid buffer otherwise, so that gated and
# free registers pass the same number of stages. The sinks are split at
# the macro row into a north and a south band, and each band's mid drivers
# are shared among trunk_counts trunks.
proc cr_build_register_tree {root_port sizes trunk_counts cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::cr_tree_buffers {}
  set ::cr_tree_levels [dict create]
  lassign $sizes leaf_size mid_size
  set clock_net [[$block findBTerm $root_port] getNet]

  # macro row
  set macro_top -1e9
  set macro_bottom 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
      set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($dbu))}]
    }
  }
  set split [expr {($macro_top + $macro_bottom) / 2.0}]

  # sinks of the clock net
  set free {}
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free [cr_pin_item $iterm]
    }
  }
  puts "clock_tree: $root_port has [llength $free] free sinks and [llength $gates] clock gates"

  # gated registers: each gate is a leaf or a mid driver
  set leaf_gates {}
  set mid_gates {}
  foreach gate $gates {
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend gated [cr_pin_item $iterm]
      }
    }
    if {[llength $gated] <= $leaf_size} {
      $gate swapMaster [[ord::get_db] findMaster [dict get $cells leaf_gate]]
      lassign [cr_centre $gated] x y
      cr_move_to $gate $x $y
      lappend leaf_gates [cr_input_item $gate]
      dict lappend ::cr_tree_levels leaf [$gate getName]
      set role leaf
    } else {
      $gate swapMaster [[ord::get_db] findMaster [dict get $cells mid_gate]]
      set leaves [cr_buffer_groups [cr_bisect $gated $leaf_size] [dict get $cells leaf] clkbuf_leaf leaf]
      lassign [cr_centre $leaves] x y
      cr_move_to $gate $x $y
      lappend mid_gates [cr_input_item $gate]
      dict lappend ::cr_tree_levels mid [$gate getName]
      set role "mid over [llength $leaves] leaves"
    }
    puts [format "clock_tree: %s (%d registers) at %.1f, %.1f as %s" [$gate getName] [llength $gated] $x $y $role]
  }

  # free registers, band by band
  set trunks {}
  set spine_gates {}
  foreach band {north south} {
    set pick [list apply {{split band item} {expr {([lindex $item 2] > $split) == ($band eq "north")}}} $split $band]
    set sinks [lmap item $free {expr {[{*}$pick $item] ? $item : [continue]}}]
    set band_leaf_gates [lmap item $leaf_gates {expr {[{*}$pick $item] ? $item : [continue]}}]
    set band_mid_gates [lmap item $mid_gates {expr {[{*}$pick $item] ? $item : [continue]}}]
    if {[llength $sinks] + [llength $band_leaf_gates] + [llength $band_mid_gates] == 0} {
      continue
    }
    set leaves [cr_buffer_groups [cr_bisect $sinks $leaf_size] [dict get $cells leaf] clkbuf_leaf leaf]
    set loads [concat $leaves $band_leaf_gates]
    if {$mid_size > 0} {
      set mids [cr_buffer_groups [cr_bisect $loads $mid_size] [dict get $cells mid] clkbuf_mid mid]
      set loads [concat $mids $band_mid_gates]
    } else {
      lappend spine_gates {*}$band_mid_gates
    }
    set count [dict get $trunk_counts $band]
    set band_trunks [cr_buffer_groups [cr_bisect $loads [expr {int(ceil([llength $loads] / double($count)))}]] \
      [dict get $cells trunk] clkbuf_trunk_$band trunk]
    lappend trunks {*}$band_trunks
    puts "clock_tree: $band band [llength $sinks] free registers on [llength $leaves] leaves\
      and [llength $band_trunks] trunks"
  }

  # Feed the trunks from a spine buffer at their centre, moved sideways out
  # of the macro row into the nearest channel, so that the north and south
  # trunks hang on wires of similar length.
  if {[dict exists $cells spine]} {
    lassign [cr_centre $trunks] x y
    set channels {}
    set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }]]
    foreach left_macro [lrange $macros 0 end-1] right_macro [lrange $macros 1 end] {
      if {[lindex $right_macro 0] - [lindex $left_macro 1] > 4.0} {
        lappend channels [expr {([lindex $left_macro 1] + [lindex $right_macro 0]) / 2.0}]
      }
    }
    set x [lindex [lsort -real -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $channels] 0]
    set spine [cr_buffer_groups [list [lmap item [concat $trunks $spine_gates] {list [lindex $item 0] $x $y}]] [dict get $cells spine] clkbuf_spine spine]
    set trunks $spine
  }

  # root beside the port
  set box [[$block findBTerm $root_port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set root clkbuf_root_$root_port
  insert_buffer -buffer_cell [dict get $cells root] -load_pins [lmap item $trunks {lindex $item 0}] \
    -location [list $port_x [expr {$port_y + 3.0}]] -buffer_name $root -net_name clknet_$root
  cr_new_driver [lindex $trunks 0 0] $root
  lappend ::cr_tree_buffers $root
  puts "clock_tree: [llength $::cr_tree_buffers] buffers on $root_port"
}

# Registers' clock pins below a tree driver.
proc cr_sinks_below {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
          lappend pending $load
        } else {
          lappend sinks [lindex [cr_pin_item $iterm] 0]
        }
      }
    }
  }
  return $sinks
}

# Estimate the wires again after a swap, unless they come from a SPEF.
proc cr_estimate {estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# Mean latest rising arrival over pins, for each corner by name.
proc cr_mean_arrival {pins} {
  sta::find_timing
  set sums [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      regexp {^\d+ (\S+) } [$path tag] -> corner
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + [$path arrival]}]
    }
    $paths finish
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins] * 1e12}}]
}

proc cr_arrival_error {means targets} {
  set error 0.0
  dict for {corner target} $targets {
    set error [expr {max($error, abs([dict get $means $corner] - $target))}]
  }
  return $error
}

proc cr_format_means {means} {
  return [join [dict values [dict map {corner mean} $means {format "%s %.1f" $corner $mean}]] ", "]
}

# Size the drivers of each level, from the trunks down, so that the mean
# clock arrival below each driver comes as close as the candidate cells
# allow to the mean over all registers. All drivers of a level try each
# candidate together, since a swap drops the estimated wires of the nets
# it touches and each estimate of the whole block takes about a second.
proc cr_balance_tree {levels candidates {estimate 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set all_sinks {}
  foreach name [dict get $::cr_tree_levels trunk] {
    lappend all_sinks {*}[cr_sinks_below [$block findInst $name]]
  }
  foreach level $levels {
    cr_estimate $estimate
    set targets [cr_mean_arrival $all_sinks]
    set drivers [dict create]
    foreach name [dict get $::cr_tree_levels $level] {
      set inst [$block findInst $name]
      set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
      if {[llength [dict get $candidates $kind]] == 0} {
        continue
      }
      set sinks [cr_sinks_below $inst]
      dict set drivers $name [list $inst $kind $sinks [[$inst getMaster] getName] [cr_mean_arrival $sinks]]
    }

    # try each candidate on every driver of its kind
    set arrivals [dict create]
    foreach kind {buffer gate} {
      foreach cell [dict get $candidates $kind] {
        dict for {name driver} $drivers {
          if {[lindex $driver 1] eq $kind} {
            [lindex $driver 0] swapMaster [$db findMaster $cell]
          }
        }
        cr_estimate $estimate
        dict for {name driver} $drivers {
          if {[lindex $driver 1] eq $kind} {
            dict set arrivals $name $cell [cr_mean_arrival [lindex $driver 2]]
          }
        }
      }
    }

    # Aim no earlier than the latest group can reach with its fastest cell,
    # then keep the candidate nearest the targets at every corner.
    dict for {corner target} $targets {
      set reach [tcl::mathfunc::max {*}[lmap name [dict keys $arrivals] {
        tcl::mathfunc::min {*}[lmap means [dict values [dict get $arrivals $name]] {dict get $means $corner}]
      }]]
      dict set targets $corner [expr {max($target, $reach)}]
    }
    dict for {name driver} $drivers {
      set errors [dict map {cell means} [dict get $arrivals $name] {cr_arrival_error $means $targets}]
      set best [lindex [lsort -real -stride 2 -index 1 $errors] 0]
      [lindex $driver 0] swapMaster [$db findMaster $best]
    }
    cr_estimate $estimate
    dict for {name driver} $drivers {
      lassign $driver inst kind sinks before_cell before
      puts [format "clock_tree: %-40s %-16s to %-16s %s to %s (target %s)" $name \
        [regsub {_ASAP7_75t} $before_cell ""] [regsub {_ASAP7_75t} [[$inst getMaster] getName] ""] \
        [cr_format_means $before] [cr_format_means [cr_mean_arrival $sinks]] [cr_format_means $targets]]
    }
  }
}

# Clock pins of a clock's registers on port paths: the endpoints that the
# inputs matching input_pattern reach and the startpoints of the outputs
# matching output_pattern, found through every arc so that no case analysis
# hides them. In the slice these are the bc_* capture registers and the
# col_* column registers, which flat timing holds to one window; the
# static, test and reset inputs reach every register and are left out.
proc cr_port_register_pins {clock input_pattern output_pattern} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set found [dict create]
  foreach pin [concat \
      [sta::get_fanout -from [get_ports $input_pattern] -endpoints_only -flat -trace_arcs all] \
      [sta::get_fanin -to [get_ports $output_pattern] -startpoints_only -flat -trace_arcs all]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  if {[dict size $found] == 0} {
    error "clock_tree: no $clock register on $input_pattern or $output_pattern"
  }
  return [dict values $found]
}

# Earliest and latest rising arrival over pins, for each corner by name.
proc cr_arrival_range {pins} {
  sta::find_timing
  set range [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      regexp {^\d+ (\S+) } [$path tag] -> corner
      set value [expr {[$path arrival] * 1e12}]
      if {![dict exists $range $corner]} {
        dict set range $corner [list $value $value]
      }
      lassign [dict get $range $corner] low high
      dict set range $corner [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
    $paths finish
  }
  return $range
}

proc cr_format_range {range} {
  return [join [dict values [dict map {corner pair} $range {
    lassign $pair low high
    format "%s %.1f to %.1f (%.1f)" $corner $low $high [expr {$high - $low}]
  }]] ", "]
}

# How far the earliest or latest of a range lies from the targets, at the
# worst corner.
proc cr_range_error {range targets} {
  set error 0.0
  dict for {corner target} $targets {
    lassign [dict get $range $corner] low high
    set error [expr {max($error, abs($low - $target), abs($high - $target))}]
  }
  return $error
}

# Trim the leaves that clock port registers on the routed parasitics: size
# each such leaf driver so that the earliest and the latest of its port
# registers lie nearest the mean over all port registers at every corner,
# keeping its cell where no candidate does better by half a picosecond.
# Only leaves change, so the trunks and mids keep their cells. The leaves
# are sized one at a time with the others' cells in place, since a leaf's
# input load moves its siblings on the same mid; rounds repeats the pass.
proc cr_trim_port_leaves {port_pins candidates rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_names [dict create]
  foreach pin $port_pins {
    dict set port_names [get_full_name $pin] 1
  }
  set leaves [dict create]
  foreach name [dict get $::cr_tree_levels leaf] {
    set inst [$block findInst $name]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
    set mine {}
    foreach pin [cr_sinks_below $inst] {
      if {[dict exists $port_names [get_full_name $pin]]} {
        lappend mine $pin
      }
    }
    if {[llength $mine] > 0 && [llength [dict get $candidates $kind]] > 0} {
      dict set leaves $name [list $inst $kind $mine [[$inst getMaster] getName]]
    }
  }
  puts "clock_tree: [dict size $leaves] leaves clock [llength $port_pins] port registers: [cr_format_range [cr_arrival_range $port_pins]]"
  set targets [cr_mean_arrival $port_pins]
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    dict for {name leaf} $leaves {
      lassign $leaf inst kind pins
      set kept [[$inst getMaster] getName]
      set errors [dict create $kept [cr_range_error [cr_arrival_range $pins] $targets]]
      foreach cell [dict get $candidates $kind] {
        if {$cell ne $kept} {
          $inst swapMaster [$db findMaster $cell]
          dict set errors $cell [cr_range_error [cr_arrival_range $pins] $targets]
        }
      }
      set best [lindex [lsort -real -stride 2 -index 1 $errors] 0]
      if {[dict get $errors $best] >= [dict get $errors $kept] - 0.5} {
        set best $kept
      } else {
        incr changed
      }
      $inst swapMaster [$db findMaster $best]
    }
    puts "clock_tree: trim round $round: $changed leaves resized, target [cr_format_means $targets]: [cr_format_range [cr_arrival_range $port_pins]]"
    set targets [cr_mean_arrival $port_pins]
  }
  dict for {name leaf} $leaves {
    lassign $leaf inst kind pins before_cell
    set after_cell [[$inst getMaster] getName]
    if {$after_cell ne $before_cell} {
      puts [format "clock_tree: %-40s %-16s to %-16s %3d port registers at %s" $name \
        [regsub {_ASAP7_75t} $before_cell ""] [regsub {_ASAP7_75t} $after_cell ""] \
        [llength $pins] [cr_format_range [cr_arrival_range $pins]]]
    }
  }
}

# Candidate cells of the balance, from strong to weak. ICGx8DC is left out:
# the routed pin access of one left two V1 cuts closer than V1.S.2 allows
# inside it, which sign-off's deck found and the router did not
# (trial-spine-2).
proc cr_tree_candidates {} {
  return {
    buffer {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
      BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R
      BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R}
    gate {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L
      ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_R}
  }
}

# Find the levels of a tree that cr_build_register_tree built, by the names
# of its buffers and by what each clock gate drives.
proc cr_find_register_tree {} {
  set ::cr_tree_levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_(trunk|mid|leaf)_} $name -> level]} {
      dict lappend ::cr_tree_levels $level $name
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || ![string match clknet_clkbuf_* [$clock getName]]} {
        continue
      }
      set level leaf
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
          set level mid
        }
      }
      dict lappend ::cr_tree_levels $level $name
    }
  }
  foreach level {trunk mid leaf} {
    if {![dict exists $::cr_tree_levels $level]} {
      error "clock_tree: no $level drivers found"
    }
    puts "clock_tree: [llength [dict get $::cr_tree_levels $level]] $level drivers"
  }
}
