# Hold at the staging macros' inputs
#
# usage: MACRO_DB=ODB MACRO_SPEF=SPEF MACRO_MODE=func|mbist [MACRO_CORNER=FF|SS]
#        openroad -exit -no_init -no_splash scripts/macro_input_hold.tcl
# Times one mode of a slice database at one corner with the mode's SDC and
# reports, for each fakeram7_256x34, its clock arrival against the mean of
# the clk registers and the worst hold slack over its input pins. Reports
# only; sign-off judges hold.

proc fail {message} {
  puts "macro_hold: FAIL  $message"
  exit 1
}
foreach name {MACRO_DB MACRO_SPEF MACRO_MODE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {MACRO_DB MACRO_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set sdc $project/constraints/cr_slice.$::env(MACRO_MODE).sdc
if {![file readable $sdc]} {
  fail "no constraints $sdc"
}
set corner FF
if {[info exists ::env(MACRO_CORNER)]} {
  set corner $::env(MACRO_CORNER)
}
if {$corner ni {SS FF}} {
  fail "MACRO_CORNER must be SS or FF"
}

# load the corner's views
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach threshold {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${threshold}VT_${corner}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(MACRO_DB)

# read the constraints against the built tree
set clock_tree_built 1
read_sdc $sdc
read_spef $::env(MACRO_SPEF)
puts "macro_hold: $::env(MACRO_DB), $::env(MACRO_MODE) mode, $corner"

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# mean arrival at the clk flip-flops
sta::find_timing -full_update
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  set value [arrival $pin]
  if {$value ne ""} {
    lappend arrivals $value
  }
}
if {[llength $arrivals] == 0} {
  fail "no clk flip-flop is timed"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "macro_hold: clk flip-flops %d, mean arrival %.1f ps" [llength $arrivals] $mean]

# each macro's clock and worst input hold
set macros [get_cells -filter "ref_name == fakeram7_256x34" *]
if {[llength $macros] == 0} {
  fail "no fakeram7_256x34 instance"
}
set worst 1e9
foreach macro $macros {
  set name [get_full_name $macro]
  set clock [arrival [get_pins -of_objects $macro -filter "name == clk"]]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set slack 1e9
  foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  if {$slack == 1e9} {
    fail "$name: no hold check on its inputs"
  }
  set worst [expr {min($worst, $slack)}]
  puts [format "macro_hold: %-32s clock %6.1f ps (%+.1f from the registers), worst input hold %+.1f ps" \
    $name $clock [expr {$clock - $mean}] $slack]
}
puts [format "macro_hold: worst input hold %+.1f ps over %d macros" $worst [llength $macros]]
