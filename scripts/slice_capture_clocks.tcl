# Clock arrival at a slice's broadcast capture registers (the registers
# that the bc_* inputs reach), and at all its clk flip-flops, at SS.
#
# usage: CAPTURE_DB=ODB CAPTURE_SDC=SDC [CAPTURE_SPEF=SPEF | CAPTURE_GLOBAL_ROUTE=1]
#        openroad -exit -no_init -no_splash scripts/slice_capture_clocks.tcl
# Without a SPEF or a global route the wires are estimated from placement, clock
# wires on M5 as in the flow (flow/cr_slice/pre_cts.tcl). Reports only;
# the limits are judged by flat timing (scripts/flat_timing.tcl).

proc fail {message} {
  puts "capture_clocks: FAIL  $message"
  exit 1
}
foreach name {CAPTURE_DB CAPTURE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach threshold {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${threshold}VT_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(CAPTURE_DB)
read_sdc $::env(CAPTURE_SDC)
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Propagate the clocks first: clock nets of ideal clocks get no estimated wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(CAPTURE_SPEF)]} {
  read_spef $::env(CAPTURE_SPEF)
  set wires "SPEF $::env(CAPTURE_SPEF)"
} elseif {[info exists ::env(CAPTURE_GLOBAL_ROUTE)] && $::env(CAPTURE_GLOBAL_ROUTE) eq "1"} {
  # Route again with the flow's layers: the saved guides give no parasitics.
  set_global_routing_layer_adjustment M2-M6 0.25
  set_routing_layers -clock M4-M6
  set_routing_layers -signal M2-M6
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
report_worst_slack -max
report_worst_slack -min

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}
proc summary {label arrivals} {
  if {[llength $arrivals] == 0} {
    fail "$label: no clocked register"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "capture_clocks: %-44s %5d registers, %.1f to %.1f ps (spread %.1f), mean %.1f" \
    $label [llength $arrivals] $low $high [expr {$high - $low}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

puts "capture_clocks: $::env(CAPTURE_DB), $wires"
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set groups [dict create]
set captured [dict create]
foreach pin [sta::get_fanout -from [get_ports bc_*] -endpoints_only -flat -trace_arcs all] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $captured $name] || ![dict exists $clock_pins $name]} {
    continue
  }
  set value [arrival [dict get $clock_pins $name]]
  if {$value eq ""} {
    continue
  }
  dict set captured $name $value
  dict lappend groups [regsub -all {\[[0-9]+\]} $name ""] $value
}
foreach group [lsort [dict keys $groups]] {
  summary $group [dict get $groups $group]
}
summary "bc_* capture registers" [dict values $captured]
set all {}
foreach pin [all_registers -clock_pins -clock clk] {
  set value [arrival $pin]
  if {$value ne ""} {
    lappend all $value
  }
}
summary "clk flip-flops" $all
