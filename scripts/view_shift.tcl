# Liberty view of a block, with its inputs' setup and hold arcs carrying the
# SDC's derates and the slews at its pins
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
#   view_slews    a file of the parent's pin slews, or "" for none; the
#                 view is written for any slew, and the file only shows
#                 that the parent's lie inside the tables' indices
#   view_tag      the prefix of its messages
#   view_script   the script named in the view's comment

# write_timing_model leaves the SDC's derates out of the view and times
# the inputs with no slew at the pins, in scalar setup and hold arcs. The
# parent derates the view's delay arcs as its own cells', but not its
# setup and hold arcs, so paths that end inside this block would lose the
# derates there, and the slews that the parent gives the pins. Each
# input's scalar setup and hold arcs are therefore written again as tables
# over the input's slew (constrained_pin_transition) and the clock pin's
# (related_pin_transition): each value is the scalar plus what the
# derates and those two slews cost the input's worst path here, timed at
# that point of the table. The parent then looks up the slews that it
# gives each instance's pins. The clock-to-output arcs keep
# write_timing_model's tables, which do not follow the clock pin's slew.
#
# write_timing_model also gives each input one capacitance, the largest
# over the edges of the pins that it drives. The parent's hold would then
# time its drivers slower than flat timing does (into u_slice2/bc_row_last
# 1.0 ps of hold optimism at SS on release-6's layouts, with 0.55 to
# 0.70 fF on the net). Each input therefore also carries its net's least
# and largest capacitance as a range for each edge, which the parent reads
# in its min and max delays.
set view_data_slews {0 25 60 120 200 320}
set view_clock_slews {0 15 40}

# the worst slack of the paths from an input, "" for none
proc view_path_slack {port kind} {
  set ends [find_timing_paths -from $port -path_delay $kind -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# The same from the port's slack, which is read a dozen times faster. The
# two are compared on every input at the plain point below, to 0.01 ps:
# OpenSTA keeps times in single precision, and ring_in_data[5]'s setup
# slack of 4,841.65 ps read 0.0015 ps apart the two ways (three steps of
# the last bit) in release-8's slice after its ECO's far-load buffer.
proc view_slack {port kind} {
  set slack [get_property $port [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# the same slew on every data input and on every clock input
proc view_set_grid {data_slew clock_slew} {
  set_input_transition $data_slew [get_ports $::data_ports]
  set_input_transition $clock_slew [get_ports $::clock_ports]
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

# each input's capacitance in fF, the least and the largest over its edges
set view_caps [dict create]
set scene [sta::cmd_scene]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "$view_tag: no net of the input $name"
  }
  dict set view_caps $name [list [expr {[$net capacitance $scene min] * 1e15}] \
    [expr {[$net capacitance $scene max] * 1e15}]]
}

# The parent's slews, where a file gives them, must lie inside the tables'
# indices, which Liberty readers would otherwise extrapolate.
set slew_file ""
if {$view_slews ne ""} {
  set slew_file $view_slews
  set fh [open $slew_file]
  set read 0
  set outside 0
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
    set index [expr {[lsearch -exact $clock_ports $port] >= 0 ? $view_clock_slews : $view_data_slews}]
    if {$largest > [lindex $index end] || $smallest < [lindex $index 0]} {
      puts [format "$view_tag: %s slews %.2f to %.2f ps lie outside the index %s to %s ps" \
        $port $smallest $largest [lindex $index 0] [lindex $index end]]
      incr outside
    }
    incr read
  }
  close $fh
  if {$outside > 0} {
    error "$view_tag: $outside ports of $slew_file have slews outside the tables' indices"
  }
  puts "$view_tag: slews of $read ports from $slew_file lie inside the tables' indices"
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

# derated, at each point of the tables
set derated [dict create]
foreach data_slew $view_data_slews {
  foreach clock_slew $view_clock_slews {
    view_set_grid $data_slew $clock_slew
    foreach port $data_ports {
      foreach kind {max min} {
        dict set derated $port $kind $data_slew $clock_slew [view_slack [get_ports $port] $kind]
      }
    }
  }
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
view_set_grid 0 0
puts "$view_tag: $neutral derates of $sdc_file set to 1.0 for the model"

# each arc's shifts, row by row of the input's slew, a value for each
# slew of the clock pin
set shifts [dict create]
set shifted 0
set range [dict create setup {} hold {}]
set compared 0
foreach port $data_ports {
  foreach {kind type} {max setup min hold} {
    set plain [view_slack [get_ports $port] $kind]
    set path [view_path_slack [get_ports $port] $kind]
    if {($plain eq "") != ($path eq "") || ($plain ne "" && abs($plain - $path) > 0.01)} {
      error "$view_tag: $port's $type slack reads '$plain' from the port and '$path' from its worst path"
    }
    incr compared
    if {$plain eq ""} {
      continue
    }
    set rows {}
    foreach data_slew $view_data_slews {
      set row {}
      foreach clock_slew $view_clock_slews {
        set before [dict get $derated $port $kind $data_slew $clock_slew]
        if {$before eq ""} {
          error "$view_tag: $port has no $type path at $data_slew ps and $clock_slew ps of slew"
        }
        set shift [expr {$plain - $before}]
        lappend row $shift
        dict lappend range $type $shift
      }
      lappend rows $row
    }
    dict set shifts $port $type $rows
    incr shifted
  }
}
set summary {}
foreach type {setup hold} {
  set values [dict get $range $type]
  if {[llength $values] == 0} {
    continue
  }
  set values [lsort -real $values]
  lappend summary [format "%s %.1f to %.1f ps" $type [lindex $values 0] [lindex $values end]]
}
puts "$view_tag: $compared slacks read from the ports, each equal to its worst path's"
puts [format "$view_tag: %d arcs to shift over %d by %d slews, %s" $shifted \
  [llength $view_data_slews] [llength $view_clock_slews] [join $summary " and "]]

# Write each shifted arc's scalar as a table: the scalar plus the pin's
# shift at each point, over the template view_constraint.
proc view_shift_lib {lib shifts note} {
  set fh [open $lib]
  set lines [split [read $fh] "\n"]
  close $fh
  set out {}
  set pin ""
  set type ""
  set table 0
  set template 0
  set done 0
  foreach line $lines {
    if {!$template && [regexp {^(\s*)(type|cell)\s*\(} $line -> indent]} {
      # the library's groups start: define the tables' template ahead of them
      lappend out "${indent}lu_table_template(view_constraint) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  variable_2 : related_pin_transition;"
      lappend out "${indent}  index_1(\"[join $::view_data_slews {, }]\");"
      lappend out "${indent}  index_2(\"[join $::view_clock_slews {, }]\");"
      lappend out "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*comment\s*:\s*"";} $line]} {
      set line "  comment : \"$note\";"
    } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      # a bus gives its pins their direction: take its name as the pin
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set type ""
    } elseif {[regexp {^(\s*(?:rise|fall)_constraint\()([^)]*)(\).*)$} $line -> head name tail]} {
      set table 1
      if {$type ne "" && [dict exists $shifts $pin $type]} {
        if {$name ne "scalar"} {
          error "$::view_tag: $type table of $pin is not scalar: $line"
        }
        set line "${head}view_constraint$tail"
      }
    } elseif {$table && [regexp {^\s*values\(} $line]} {
      set table 0
      if {$type ne "" && [dict exists $shifts $pin $type]} {
        if {![regexp {^(\s*values\()"\s*(-?[0-9.eE+-]+)\s*"(\);\s*)$} $line -> head value tail]} {
          error "$::view_tag: $type arc of $pin has no scalar value: $line"
        }
        set rows {}
        foreach row [dict get $shifts $pin $type] {
          set new {}
          foreach shift $row {
            lappend new [format "%.5f" [expr {$value + $shift}]]
          }
          lappend rows "\"[join $new {, }]\""
        }
        set line "$head[join $rows {, }]$tail"
        incr done
      }
    }
    lappend out $line
    # Each input leads to a cell input, whose Liberty limit in this kit is
    # 320 ps; write_timing_model drops it.
    if {[regexp {^(\s*)direction : input;$} $line -> indent] && $pin ni {VDD VSS}} {
      lappend out "${indent}max_transition : 320;"
    }
    # the input's capacitance range for each edge, after its capacitance
    if {[regexp {^(\s*)capacitance : (\S+);$} $line -> indent value] && [dict exists $::view_caps $pin]} {
      lassign [dict get $::view_caps $pin] least largest
      if {abs($largest - $value) > 0.001} {
        error "$::view_tag: $pin has $value fF in the view but $largest fF on its net"
      }
      foreach edge {rise fall} {
        lappend out [format "%s%s_capacitance_range(%.4f, %.4f);" $indent $edge $least $largest]
      }
      incr ::view_ranges
    }
  }
  if {!$template} {
    error "$::view_tag: no library group in $lib to hold the template"
  }
  set fh [open $lib w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  return $done
}

# shift the Liberty view's tables
set note "setup and hold arcs of the inputs are tables over the pins' slews and include the SDC's derates; inputs carry capacitance ranges ($view_script)"
set view_ranges 0
set tables [view_shift_lib $lib.tmp $shifts $note]
if {$view_ranges != [dict size $view_caps]} {
  error "$view_tag: capacitance ranges on $view_ranges of [dict size $view_caps] inputs"
}
puts "$view_tag: capacitance ranges on $view_ranges inputs"
puts "$view_tag: wrote $tables constraint tables over the slews"
file rename -force $lib.tmp $lib
puts "$view_tag: wrote $lib"
