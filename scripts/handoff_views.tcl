# Hand-off abstract and timing views

source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set source $::env(HANDOFF_SOURCE)

# write the abstract, which needs no timing
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef $::env(HANDOFF_LEF)
  read_db $source
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  file rename -force $lef.tmp $lef
  puts "handoff views: wrote $lef from $source"
  exit
}

# silence the known library warnings
source_env_var_if_exists PLATFORM_TCL

# Load exactly one corner. With several corners in one session,
# write_timing_model gives every view the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "handoff views: load one corner, not '$::env(CORNERS)'"
}
set view_corner [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "handoff views: $design at $view_corner from $source"
read_db $source

# Read the parasitics before the constraints and again after them, as
# scripts/flat_timing.tcl does, because the port loads are timed wrongly
# until the SPEF is reread.
set spef $::env(HANDOFF_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# The parent adds its own source latency, so the model must not hold one.
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves the SDC's derates out of the view and times
# the inputs with no slew at the pins. The parent derates the view's
# delay arcs as its own cells', but not its setup and hold arcs, so paths
# that end inside this block would lose the derates there, and the slews
# that the parent gives the pins. Each input's setup and hold arcs are
# therefore shifted by what the derates and the slews cost its worst path
# here: setup with each data pin's largest slew and each clock pin's
# smallest, hold the other way round. The slews are the parent's, from
# HANDOFF_SLEWS (port, largest and smallest slew in ps); without it they
# stay at 0.
proc handoff_slack {port kind} {
  set ends [find_timing_paths -from $port -path_delay $kind -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc handoff_set_slews {slews column} {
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
if {[info exists ::env(HANDOFF_SLEWS)] && $::env(HANDOFF_SLEWS) ne ""} {
  set slew_file $::env(HANDOFF_SLEWS)
  set fh [open $slew_file]
  set read 0
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> port largest smallest]} {
      error "handoff views: unread line in $slew_file: $line"
    }
    if {[llength [get_ports -quiet $port]] != 1} {
      error "handoff views: $slew_file names $port, which $design does not have"
    }
    set clock [expr {[lsearch -exact $clock_ports $port] >= 0}]
    dict lappend slews setup $port [expr {$clock ? $smallest : $largest}]
    dict lappend slews hold $port [expr {$clock ? $largest : $smallest}]
    dict lappend slews none $port 0
    incr read
  }
  close $fh
  puts "handoff views: slews of $read ports from $slew_file"
}

# write the Liberty view, as the SDC stands
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name ${design}_$view_corner -cell_name $design $lib.tmp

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
handoff_set_slews $slews setup
foreach port $data_ports {
  dict set derated $port max [handoff_slack [get_ports $port] max]
}
handoff_set_slews $slews hold
foreach port $data_ports {
  dict set derated $port min [handoff_slack [get_ports $port] min]
}

# as write_timing_model times them: no derate and no slew
set sdc_file $::env(HANDOFF_SDC)
set fh [open $sdc_file]
set neutral 0
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    if {![regsub {(\s)[0-9]*\.?[0-9]+(\s|$)} $line {\11.0\2} plain]} {
      error "handoff views: no factor in $line"
    }
    eval $plain
    incr neutral
  }
}
close $fh
handoff_set_slews $slews none
puts "handoff views: $neutral derates of $sdc_file set to 1.0 for the model"

set shifts [dict create]
set shifted 0
set largest_setup 0.0
set largest_hold 0.0
foreach port $data_ports {
  foreach {kind type} {max setup min hold} {
    set before [dict get $derated $port $kind]
    set plain [handoff_slack [get_ports $port] $kind]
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
puts [format "handoff views: %d arcs to shift, largest %.1f ps setup and %.1f ps hold" \
  $shifted $largest_setup $largest_hold]

# Add a pin's shift to each value of its setup and hold tables.
proc handoff_shift_lib {lib shifts note} {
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
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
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
          error "handoff views: table of $pin over more than one line: $line"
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
append note " (scripts/handoff_views.tcl)"
set tables [handoff_shift_lib $lib.tmp $shifts $note]
puts "handoff views: shifted $tables constraint tables"
file rename -force $lib.tmp $lib
puts "handoff views: wrote $lib"
