# Clock paths of the broadcast hop pairs
#
# usage: FLAT_MODE=func|mbist|shift FLAT_CORNER=slow|fast FLAT_TOP_NETLIST=V
#        FLAT_SLICE_NETLIST=V FLAT_TOP_SPEF=SPEF FLAT_SLICE_SPEF=SPEF
#        [HOP_SLICE=0..3] [HOP_PAIRS=n]
#        sta -no_init -no_splash -threads 4 -exit scripts/hop_clock_paths.tcl
# Loads the flat design as scripts/flat_timing.tcl does and takes the
# HOP_PAIRS (5) stage-2 to stage-3 pairs of u_slice<HOP_SLICE> (2) with the
# largest skew. For each it prints the hold check with both clock paths
# expanded, the last pin they share and the pessimism credited on it.
# Reports only.

proc fail {message} {
  puts "hop_paths: FAIL  $message"
  exit 1
}

proc argument {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc input_file {name} {
  set path [argument $name]
  if {![file readable $path]} {
    fail "$name: no file $path"
  }
  return $path
}

# read the arguments
set project [file normalize [file join [file dirname [info script]] ..]]
set mode [argument FLAT_MODE]
set corner [argument FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set slice_spef [input_file FLAT_SLICE_SPEF]
set slice_index [argument HOP_SLICE 2]
set pair_count [argument HOP_PAIRS 5]
if {$slice_index ni {0 1 2 3}} {
  fail "HOP_SLICE must be 0 to 3, not $slice_index"
}
if {![string is integer -strict $pair_count] || $pair_count < 1} {
  fail "HOP_PAIRS must be a positive count, not $pair_count"
}
set sdc_file $project/constraints/cr_top.$mode.sdc
if {![file readable $sdc_file]} {
  fail "no constraints for mode $mode ($sdc_file)"
}
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { fail "corner $corner is neither slow nor fast" }
}
puts "hop_paths: mode $mode, corner $corner, u_slice$slice_index, $pair_count pairs"
puts "hop_paths: top $top_netlist, $top_spef"
puts "hop_paths: slice $slice_netlist, $slice_spef"

# read the corner's Liberty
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
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# link the top with its four slices
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cr_top
for {set index 0} {$index < 4} {incr index} {
  set slice [get_cells -quiet u_slice$index]
  if {[llength $slice] != 1 || [get_property $slice ref_name] ne "cr_slice"} {
    fail "u_slice$index is not linked to the cr_slice netlist"
  }
}

# Read the parasitics before the constraints and again after them, as
# flat_timing.tcl does, since the SDC's port loads are timed wrongly until
# the SPEF is reread.
proc read_parasitics {} {
  read_spef $::top_spef
  for {set index 0} {$index < 4} {incr index} {
    read_spef -path u_slice$index $::slice_spef
  }
}
puts "hop_paths: reading parasitics"
read_parasitics
set clock_tree_built 1
read_sdc $sdc_file
read_parasitics
set_propagated_clock [all_clocks]
puts "hop_paths: timing"
sta::find_timing -full_update

# collect the register clock pins
proc mean_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e12}]
}
proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}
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

# pair the stage-2 registers with the slice registers they launch into
set stage_cells {}
foreach cell [all_registers -cells] {
  if {[regexp "^u_bcast\\\\?\[/.\]u_stage$slice_index\\\\?\[/.\]" [get_full_name $cell]]} {
    lappend stage_cells $cell
  }
}
if {[llength $stage_cells] == 0} {
  fail "no register of u_bcast.u_stage$slice_index found"
}
set pairs {}
foreach cell $stage_cells {
  set launch_pin [register_pins [get_pins -of_objects $cell]]
  if {[llength $launch_pin] != 1} {
    continue
  }
  set launch_pin [lindex $launch_pin 0]
  set launch [mean_arrival $launch_pin]
  if {$launch eq ""} {
    continue
  }
  set captures [register_pins [sta::get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
    -endpoints_only -flat -trace_arcs all]]
  foreach capture_pin $captures {
    if {![string match "u_slice$slice_index/*" [get_full_name $capture_pin]]} {
      continue
    }
    set capture [mean_arrival $capture_pin]
    if {$capture ne ""} {
      lappend pairs [list [expr {$capture - $launch}] $launch_pin $capture_pin $launch $capture]
    }
  }
}
if {[llength $pairs] == 0} {
  fail "no clocked pair into u_slice$slice_index"
}
set pairs [lsort -real -decreasing -index 0 $pairs]
set skews [lmap pair $pairs {lindex $pair 0}]
puts [format "hop_paths: u_slice%d: %d stage-2 registers, %d pairs, skew %.1f to %.1f ps (mean arrivals, as flat_timing.tcl)" \
  $slice_index [llength $stage_cells] [llength $pairs] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]

# Walk both clock paths from the source and keep the pins they share. The
# path objects list their pins from the end back to the clock port.
proc shared_pins {launch_path capture_path} {
  set launch [lreverse [lmap pin [$launch_path pins] {get_full_name $pin}]]
  set capture [lreverse [lmap pin [$capture_path pins] {get_full_name $pin}]]
  set shared {}
  foreach one $launch other $capture {
    if {$one eq "" || $one ne $other} {
      break
    }
    lappend shared $one
  }
  return $shared
}
# with_output_to_variable runs its body in a scope of its own and drops
# errors, so the report is captured here instead.
proc report_text {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: $message"
  }
  return $text
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  return [sta::get_port_pin [get_ports $name]]
}

# report the worst pairs
set reported 0
set rows {}
foreach pair $pairs {
  if {$reported >= $pair_count} {
    break
  }
  lassign $pair skew launch_pin capture_pin launch capture
  set launch_name [get_full_name $launch_pin]
  set capture_cell [$capture_pin instance]
  set ends [find_timing_paths -from $launch_pin -to $capture_cell -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "hop_paths: no hold path from $launch_name to [get_full_name $capture_cell], next pair"
    continue
  }
  incr reported
  set end [lindex $ends 0]
  puts ""
  puts [format "hop_paths: pair %d: %s -> %s, skew %.1f ps (launch %.1f, capture %.1f, mean arrivals)" \
    $reported $launch_name [get_full_name $capture_pin] $skew $launch $capture]
  # Take the shared pins and the slack before reporting, since the report
  # searches again and frees these path ends.
  set shared [shared_pins [$end path] [$end target_clk_path]]
  if {[llength $shared] == 0} {
    fail "the clock paths of $launch_name and [get_full_name $capture_pin] share no pin"
  }
  set slack [expr {[$end slack] * 1e12}]
  set text [report_text [list report_checks -from $launch_pin -to $capture_cell -path_delay min \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1]]
  puts $text
  set crpr 0.0
  if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
    puts "hop_paths: the report credits no clock reconvergence pessimism"
  }

  # name the last shared pin and its arrivals
  set common [lindex $shared end]
  set common_pin [pin_or_port $common]
  set common_early [arrival $common_pin min]
  set common_late [arrival $common_pin max]
  set launch_early [arrival $launch_pin min]
  set capture_late [arrival $capture_pin max]
  set share [expr {$capture_late > 0 ? 100.0 * $common_late / $capture_late : 0.0}]
  puts [format "hop_paths: last common pin %s (%d shared pins), arrival early %.1f late %.1f ps, CRPR credited %s ps" \
    $common [llength $shared] $common_early $common_late $crpr]
  puts [format "hop_paths: launch clock early %.1f ps at %s, capture clock late %.1f ps at %s, shared %.1f%% of the capture insertion" \
    $launch_early $launch_name $capture_late [get_full_name $capture_pin] $share]
  puts [format "hop_paths: hold slack %.1f ps" $slack]
  lappend rows [list $reported $launch_name [get_full_name $capture_pin] $skew $common $common_late $crpr $launch_early $capture_late]
}

# summarize
puts ""
puts [format "hop_paths: %-4s %-44s %-48s %7s %-14s %8s %6s %8s %8s" \
  pair launch capture skew "common pin" "common" CRPR launch capture]
foreach row $rows {
  puts [format "hop_paths: %-4d %-44s %-48s %7.1f %-14s %8.1f %6s %8.1f %8.1f" {*}$row]
}
puts "hop_paths: $reported pairs of u_slice$slice_index reported ($mode $corner)"
