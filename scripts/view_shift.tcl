# Liberty view of a block, with its inputs' setup and hold arcs carrying the
# SDC's derates and, where a file gives them, the parent's pin slews
#
# Sourced by scripts/handoff_views.tcl (the hand-off views) and by
# flow/cr_slice/write_views.tcl (the flow's slice views, which the top is
# built on), after the database, parasitics and constraints of one corner
# are loaded and the clocks' source latency is set to 0. It reads:
#   view_design   the block's name
#   view_corner   the corner loaded
#   view_lib      the Liberty file to write
#   view_sdc      the SDC that was read, whose set_timing_derate lines are
#                 set to 1.0 to time the arcs as write_timing_model does
#   view_slews    a file of the parent's pin slews, or "" for none
#   view_tag      the prefix of its messages
#   view_script   the script named in the view's comment

# write_timing_model leaves the SDC's derates out of the view and times
# the inputs with no slew at the pins. The parent derates the view's
# delay arcs as its own cells', but not its setup and hold arcs, so paths
# that end inside this block would lose the derates there, and the slews
# that the parent gives the pins. Each input's setup and hold arcs are
# therefore shifted by what the derates and the slews cost its worst path
# here: setup with each data pin's largest slew and each clock pin's
# smallest, hold the other way round. The slews are the parent's, from
# view_slews (a file of port, largest and smallest slew in ps); without it
# they stay at 0.
proc view_slack {port kind} {
  set ends [find_timing_paths -from $port -path_delay $kind -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc view_set_slews {slews column} {
  foreach {port slew} [dict get $slews $column] {
    set_input_transition $slew [get_ports $port]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] < 0} {
    lappend data_ports $name
  }
}

# slews by state: setup (data largest, clock smallest), hold, and none
set slews [dict create setup {} hold {} none {}]
set slew_file ""
if {$view_slews ne ""} {
  set slew_file $view_slews
  set fh [open $slew_file]
  set read 0
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> port largest smallest]} {
      error "$view_tag: unread line in $slew_file: $line"
    }
    if {[llength [get_ports -quiet $port]] != 1} {
      error "$view_tag: $slew_file names $port, which $view_design does not have"
    }
    set clock [expr {[lsearch -exact $clock_ports $port] >= 0}]
    dict lappend slews setup $port [expr {$clock ? $smallest : $largest}]
    dict lappend slews hold $port [expr {$clock ? $largest : $smallest}]
    dict lappend slews none $port 0
    incr read
  }
  close $fh
  puts "$view_tag: slews of $read ports from $slew_file"
}

# write the Liberty view, as the SDC stands
set lib $view_lib
write_timing_model -library_name ${view_design}_$view_corner -cell_name $view_design $lib.tmp

# Launch each input at its clock's ideal edge, since the SDC's input
# delays count from a register's clock pin (-reference_pin), whose
# arrival the derates would move too.
set timed {}
foreach port $data_ports {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack]
  if {[llength $ends] == 0} {
    continue
  }
  set clock [get_property [lindex $ends 0] startpoint_clock]
  set_input_delay 0 -clock $clock [get_ports $port]
  lappend timed $port
}
set data_ports $timed

# derated, with the parent's slews
set derated [dict create]
view_set_slews $slews setup
foreach port $data_ports {
  dict set derated $port max [view_slack [get_ports $port] max]
}
view_set_slews $slews hold
foreach port $data_ports {
  dict set derated $port min [view_slack [get_ports $port] min]
}

# as write_timing_model times them: no derate and no slew
set sdc_file $view_sdc
set fh [open $sdc_file]
set neutral 0
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    if {![regsub {(\s)[0-9]*\.?[0-9]+(\s|$)} $line {\11.0\2} plain]} {
      error "$view_tag: no factor in $line"
    }
    eval $plain
    incr neutral
  }
}
close $fh
view_set_slews $slews none
puts "$view_tag: $neutral derates of $sdc_file set to 1.0 for the model"

set shifts [dict create]
set shifted 0
set largest_setup 0.0
set largest_hold 0.0
foreach port $data_ports {
  foreach {kind type} {max setup min hold} {
    set before [dict get $derated $port $kind]
    set plain [view_slack [get_ports $port] $kind]
    if {$before eq "" || $plain eq ""} {
      continue
    }
    set shift [expr {$plain - $before}]
    dict set shifts $port $type $shift
    incr shifted
    if {$type eq "setup" && $shift > $largest_setup} {
      set largest_setup $shift
    }
    if {$type eq "hold" && $shift > $largest_hold} {
      set largest_hold $shift
    }
  }
}
puts [format "$view_tag: %d arcs to shift, largest %.1f ps setup and %.1f ps hold" \
  $shifted $largest_setup $largest_hold]

# Add a pin's shift to each value of its setup and hold tables.
proc view_shift_lib {lib shifts note} {
  set fh [open $lib]
  set lines [split [read $fh] "\n"]
  close $fh
  set out {}
  set pin ""
  set type ""
  set table 0
  set done 0
  foreach line $lines {
    if {[regexp {^\s*comment\s*:\s*"";} $line]} {
      set line "  comment : \"$note\";"
    } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      # a bus gives its pins their direction: take its name as the pin
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set type ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*values\(} $line]} {
      set table 0
      if {$type ne "" && [dict exists $shifts $pin $type]} {
        if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
          error "$::view_tag: table of $pin over more than one line: $line"
        }
        set shift [dict get $shifts $pin $type]
        set new {}
        foreach value [split $values ","] {
          lappend new [format "%.5f" [expr {[string trim $value] + $shift}]]
        }
        set line "$head[join $new ", "]$tail"
        incr done
      }
    }
    lappend out $line
    # Each input leads to a cell input, whose Liberty limit in this kit is
    # 320 ps; write_timing_model drops it.
    if {[regexp {^(\s*)direction : input;$} $line -> indent] && $pin ni {VDD VSS}} {
      lappend out "${indent}max_transition : 320;"
    }
  }
  set fh [open $lib w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  return $done
}

# shift the Liberty view's tables
set note "setup and hold arcs of the inputs include the SDC's derates"
if {$slew_file ne ""} {
  append note " and the slews of [file tail $slew_file]"
}
append note " ($view_script)"
set tables [view_shift_lib $lib.tmp $shifts $note]
puts "$view_tag: shifted $tables constraint tables"
file rename -force $lib.tmp $lib
puts "$view_tag: wrote $lib"
