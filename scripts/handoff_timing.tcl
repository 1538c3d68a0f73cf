# cr_top timed with the slice's Liberty view

fconfigure stdout -buffering line

# OpenSTA passes no arguments to a script, so they come from the
# environment.
proc argument {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set path [argument $name]
  if {![file readable $path]} {
    puts "handoff_timing: FAIL $name: no file $path"
    exit 1
  }
  return $path
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set mode [argument HANDOFF_MODE]
set corner [argument HANDOFF_CORNER]
set top_netlist [input_file HANDOFF_TOP_NETLIST]
set top_spef [input_file HANDOFF_TOP_SPEF]
set slice_lib [input_file HANDOFF_SLICE_LIB]
set sdc_file [input_file HANDOFF_SDC]
puts "handoff_timing: mode $mode, corner $corner"
puts "handoff_timing: top $top_netlist"
puts "handoff_timing: parasitics $top_spef"
puts "handoff_timing: slice $slice_lib"

# read the corner's cells, the macro and the slice view
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "handoff_timing: FAIL corner $corner is neither slow nor fast"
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
lappend libraries $lib_dir/fakeram7_256x34.lib $slice_lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "handoff_timing: FAIL no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# link the top with the slice as a Liberty cell
read_verilog $top_netlist
link_design cr_top
set slices 0
for {set index 0} {$index < 4} {incr index} {
  set slice [get_cells -quiet u_slice$index]
  if {[llength $slice] == 1 && [get_property $slice ref_name] eq "cr_slice"
      && [get_property [get_lib_cells -of_objects $slice] name] eq "cr_slice"} {
    incr slices
  }
}
if {$slices != 4} {
  puts "handoff_timing: FAIL $slices of 4 slice instances linked to the cr_slice Liberty cell"
  exit 1
}

# Read the parasitics before the constraints and again after them, as
# scripts/flat_timing.tcl does.
read_spef $top_spef
set clock_tree_built 1
read_sdc $sdc_file
read_spef $top_spef
set_propagated_clock [all_clocks]

# Check that every loaded net is annotated. Drivers that load nothing,
# such as the tree's dummy loads, need no parasitics.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "handoff_timing: FAIL parasitic annotation report not understood"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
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
puts "handoff_timing: parasitics, $unannotated unannotated and $partial partially annotated drivers, [llength $missing] of them loaded"
if {[llength $missing] > 0 || $partial > 0} {
  puts "handoff_timing: FAIL loaded drivers without full annotation, first [lindex $missing 0]"
  exit 1
}

# report the worst paths
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "handoff_timing: FAIL no $label path found"
    exit 1
  }
  # Take the figures first, because report_checks frees the path ends.
  set end [lindex $ends 0]
  set summary "worst $label slack [picoseconds [$end slack]] ps, ends at [get_full_name [[$end vertex] pin]]"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap input_pins} -digits 1
  puts "handoff_timing: $summary"
}

# time the endpoints that flat timing found worst, where the model has them
foreach {side label name} [list max setup [argument HANDOFF_FLAT_SETUP_END] min hold [argument HANDOFF_FLAT_HOLD_END]] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    puts "handoff_timing: flat $label endpoint $name is not in this netlist"
    continue
  }
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "handoff_timing: flat $label endpoint $name has no $label path here"
    continue
  }
  puts "handoff_timing: $label slack at flat endpoint [picoseconds [[lindex $ends 0] slack]] ps, $name"
  report_checks -to $pin -path_delay $side -fields {slew cap input_pins} -digits 1
}

# Time each broadcast hop into its slice, as scripts/flat_timing.tcl does.
# Here the path ends at the slice's pins, on the view's own checks.
set stage_cells [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^u_bcast\\?[/.]u_stage([0-3])\\?[/.]} [get_full_name $cell] -> index]} {
    dict lappend stage_cells $index $cell
  }
}
for {set index 0} {$index < 4} {incr index} {
  if {![dict exists $stage_cells $index]} {
    puts "handoff_timing: FAIL no register of u_bcast.u_stage$index found"
    exit 1
  }
  set into [get_pins u_slice$index/bc_*]
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -from [dict get $stage_cells $index] -to $into \
      -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "handoff_timing: FAIL bc hop to u_slice$index: no $label path"
      exit 1
    }
    set end [lindex $ends 0]
    puts "handoff_timing: bc hop to u_slice$index: $label slack [picoseconds [$end slack]] ps, ends at [get_full_name [[$end vertex] pin]]"
  }
}

puts "handoff_timing: done $mode $corner"
