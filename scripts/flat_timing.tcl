# Flat timing of cr_top with its four slices

set failures 0
proc judge {passed message} {
  global failures
  if {$passed} {
    puts "flat_timing: pass  $message"
  } else {
    puts "flat_timing: FAIL  $message"
    incr failures
  }
}

# OpenSTA passes no arguments to a script, so they come from the
# environment.
proc argument {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL  $name is not set"
    puts "usage: FLAT_MODE=func|mbist|shift FLAT_CORNER=slow|fast FLAT_TOP_NETLIST=V FLAT_SLICE_NETLIST=V"
    puts "       FLAT_TOP_SPEF=SPEF FLAT_SLICE_SPEF=SPEF (or FLAT_NO_SPEF=1 for placed netlists)"
    puts "       sta -no_init -no_splash -exit scripts/flat_timing.tcl"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set path [argument $name]
  if {![file readable $path]} {
    puts "flat_timing: FAIL  $name: no file $path"
    exit 1
  }
  return $path
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# read the arguments
set project [file normalize [file join [file dirname [info script]] ..]]
set mode [argument FLAT_MODE]
set corner [argument FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set sdc_file $project/constraints/cr_top.$mode.sdc
if {![file readable $sdc_file]} {
  puts "flat_timing: FAIL  no constraints for mode $mode ($sdc_file)"
  exit 1
}
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
if {!$no_spef} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set slice_spef [input_file FLAT_SLICE_SPEF]
}
puts "flat_timing: mode $mode, corner $corner"
puts "flat_timing: top $top_netlist"
puts "flat_timing: slice $slice_netlist"

# read the corner's Liberty
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "flat_timing: FAIL  corner $corner is neither slow nor fast"
    exit 1
  }
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${family}_${threshold}VT_${process}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram7_256x34.lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "flat_timing: FAIL  no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# link the top with its four slices
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cr_top
set slices 0
for {set index 0} {$index < 4} {incr index} {
  set slice [get_cells -quiet u_slice$index]
  if {[llength $slice] == 1 && [get_property $slice ref_name] eq "cr_slice"} {
    incr slices
  }
}
if {$slices != 4} {
  puts "flat_timing: FAIL  $slices of 4 slice instances linked to the cr_slice netlist"
  exit 1
}

# Read the parasitics before the constraints, and again after them,
# because the SDC's port loads are timed wrongly until the SPEF is reread.
proc read_parasitics {} {
  read_spef $::top_spef
  for {set index 0} {$index < 4} {incr index} {
    read_spef -path u_slice$index $::slice_spef
  }
}
if {$no_spef} {
  puts "flat_timing: NO SPEF: placed netlists with ideal clocks and no wire delay"
} else {
  read_parasitics
  set clock_tree_built 1
}

# read the mode's constraints
read_sdc $sdc_file
if {!$no_spef} {
  read_parasitics
  set_propagated_clock [all_clocks]

  # Check every loaded net is annotated. Drivers that load nothing, such
  # as the tree's dummy loads, need no parasitics.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set missing {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name] || [llength $missing] >= 100} {
        continue
      }
      if {[llength [get_pins -quiet $name]] == 1} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
      } else {
        lappend missing $name
        continue
      }
      if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
      }
    }
    judge [expr {[llength $missing] == 0}] \
      "parasitics: [llength $missing] loaded drivers (up to 100 counted) without full annotation ($unannotated unannotated, $partial partially, first [lindex $missing 0])"
  } else {
    judge 0 "parasitics: annotation report not understood"
  }
}

# A what-if: FLAT_WHATIF names a Tcl file that changes the timing graph
# (scripts/whatif_delay.tcl adds delay to named cells). Its figures are an
# estimate for planning, never a pass: the run then ends with WHAT-IF and
# exit status 1.
set whatif ""
if {[info exists ::env(FLAT_WHATIF)] && $::env(FLAT_WHATIF) ne ""} {
  set whatif [input_file FLAT_WHATIF]
  puts "flat_timing: WHAT-IF $whatif"
  source $whatif
}

# report the worst paths
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    judge 0 "no $label path found"
    continue
  }
  set end [lindex $ends 0]
  set slack [picoseconds [$end slack]]
  set endpoint [get_full_name [[$end vertex] pin]]
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap input_pins} -digits 1
  judge [expr {$slack >= 0}] "worst $label slack $slack ps, ends at $endpoint"
}

# find the under-slice registers, the second broadcast stage
set stage_cells [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^u_bcast\\?[/.]u_stage([0-3])\\?[/.]} [get_full_name $cell] -> index]} {
    dict lappend stage_cells $index $cell
  }
}

# time each hop into its slice
for {set index 0} {$index < 4} {incr index} {
  if {![dict exists $stage_cells $index]} {
    judge 0 "no register of u_bcast.u_stage$index found"
    continue
  }
  set into [get_pins u_slice$index/bc_*]
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -from [dict get $stage_cells $index] -through $into \
      -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      judge 0 "bc hop to u_slice$index: no $label path"
      continue
    }
    set end [lindex $ends 0]
    set slack [picoseconds [$end slack]]
    judge [expr {$slack >= 0}] "bc hop to u_slice$index: $label slack $slack ps, ends at [get_full_name [[$end vertex] pin]]"
  }
}

# The clock arrival of a register is the mean of its early and late
# arrivals of the rising edge at its clock pin.
proc mean_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e12}]
}

# Find the port registers through every arc, so that a mode's case
# analysis does not hide them.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
proc register_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::clock_pins $name]} {
      dict set found $name [dict get $::clock_pins $name]
    }
  }
  return [dict values $found]
}
set groups [dict create]
dict set groups "top act_*" [register_pins [concat \
  [sta::get_fanout -from [get_ports {act_data* act_valid act_desc}] -endpoints_only -flat -trace_arcs all] \
  [sta::get_fanin -to [get_ports act_ready] -startpoints_only -flat -trace_arcs all]]]
set column_pins [register_pins [sta::get_fanin -to [get_ports col_*] -startpoints_only -flat -trace_arcs all]]
for {set index 0} {$index < 4} {incr index} {
  set inside {}
  foreach pin $column_pins {
    if {[string match "u_slice$index/*" [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  dict set groups "u_slice$index col_*" $inside
}

# report the spread of the port registers' clock arrivals
set all_arrivals {}
dict for {group pins} $groups {
  set arrivals {}
  foreach pin $pins {
    set arrival [mean_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    judge 0 "$group: no clocked register found"
    continue
  }
  set all_arrivals [concat $all_arrivals $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "flat_timing: %-16s %5d registers, clock arrival %.1f to %.1f ps, mean %.1f" \
    $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# The broadcast hop: each slice's input registers (stage 3) against the
# stage-2 registers under it that launch into them. The plan allows them
# under 30 ps of skew; the skew of a pair is the capture register's clock
# arrival less the launch register's.
set hop_limit 30.0
for {set index 0} {$index < 4} {incr index} {
  if {![dict exists $stage_cells $index]} {
    continue
  }
  set skews {}
  set launch_arrivals {}
  set capture_arrivals [dict create]
  foreach cell [dict get $stage_cells $index] {
    set launch_pin [register_pins [get_pins -of_objects $cell]]
    if {[llength $launch_pin] != 1} {
      continue
    }
    set launch [mean_arrival [lindex $launch_pin 0]]
    if {$launch eq ""} {
      continue
    }
    lappend launch_arrivals $launch
    set captures [register_pins [sta::get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
      -endpoints_only -flat -trace_arcs all]]
    foreach pin $captures {
      if {![string match "u_slice$index/*" [get_full_name $pin]]} {
        continue
      }
      set capture [mean_arrival $pin]
      if {$capture eq ""} {
        continue
      }
      dict set capture_arrivals [get_full_name $pin] $capture
      lappend skews [expr {$capture - $launch}]
    }
  }
  if {[llength $skews] == 0} {
    judge 0 "bc hop to u_slice$index: no clocked stage-2 to stage-3 register pair found"
    continue
  }
  set captures [dict values $capture_arrivals]
  set worst [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]]
  set launch_mean [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals]}]
  set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set summary [format "bc hop to u_slice$index: %d stage-2 registers (%.1f to %.1f ps, mean %.1f), %d stage-3 registers (%.1f to %.1f ps, mean %.1f), %d pairs, skew %.1f to %.1f ps (limit %.1f)" \
    [llength $launch_arrivals] [tcl::mathfunc::min {*}$launch_arrivals] [tcl::mathfunc::max {*}$launch_arrivals] $launch_mean \
    [llength $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] $capture_mean \
    [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $hop_limit]
  if {$no_spef} {
    puts "flat_timing: not judged, ideal clocks: $summary"
  } else {
    judge [expr {$worst <= $hop_limit}] $summary
  }
}

# ring_clk: the top's registers and each slice's, reported, not judged
set ring_groups [dict create]
foreach pin [all_registers -clock_pins -clock ring_clk] {
  if {[regexp {^u_slice([0-3])/} [get_full_name $pin] -> index]} {
    dict lappend ring_groups "u_slice$index ring_clk" $pin
  } else {
    dict lappend ring_groups "top ring_clk" $pin
  }
}
if {[dict size $ring_groups] == 0} {
  judge 0 "ring_clk: no clocked register found"
}
foreach group [lsort [dict keys $ring_groups]] {
  set arrivals {}
  foreach pin [dict get $ring_groups $group] {
    set arrival [mean_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "flat_timing: $group: no clock arrival in mode $mode"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "flat_timing: %-16s %5d registers, clock arrival %.1f to %.1f ps, mean %.1f" \
    $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Judge the spread only on a built tree. The slices' port budgets allow a
# port register 5% of the clk period from the mean.
if {[llength $all_arrivals] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set furthest 0.0
  foreach arrival $all_arrivals {
    set furthest [expr {max($furthest, abs($arrival - $mean))}]
  }
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set summary [format "port registers within %.1f ps of their mean %.1f ps (limit %.1f)" $furthest $mean $limit]
  if {$no_spef} {
    puts "flat_timing: not judged, ideal clocks: $summary"
  } else {
    judge [expr {$furthest <= $limit}] $summary
  }
}

# report the verdict
set parasitics [expr {$no_spef ? "NO SPEF" : "SPEF"}]
if {$whatif ne ""} {
  puts "flat_timing: WHAT-IF $mode $corner ($parasitics), $failures checks failed, not judged ($whatif)"
  exit 1
}
if {$failures > 0} {
  puts "flat_timing: FAIL $mode $corner ($parasitics), $failures checks failed"
  exit 1
}
puts "flat_timing: PASS $mode $corner ($parasitics)"
