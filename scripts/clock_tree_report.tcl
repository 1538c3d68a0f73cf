# Clock tree of one level, stage by stage, at one corner.
#
# usage: TREE_DB=ODB TREE_SDC=SDC [TREE_SPEF=SPEF | TREE_GLOBAL_ROUTE=1]
#        [TREE_CORNER=SS|FF] [TREE_CLOCK_PORT=clk] [TREE_DEPTH=n]
#        openroad -exit -no_init -no_splash scripts/clock_tree_report.tcl
# Walks the clock net from its port through every buffer, inverter and
# clock gate and prints one line per driver: depth, cell, location, load
# count, the loads' bounding box and their distance from the driver, the
# arrival (rise, latest) at the driver's input and output and the range at
# its loads. Then the sinks by depth and by kind (flip-flop, clock gate's
# registers, macro). Without a SPEF or a global route the wires are estimated from
# placement, clock wires on M5 as in the flow. TREE_BRANCH_DEPTH (1) picks
# the level whose drivers group the sinks in the summary. Reports only.

proc fail {message} {
  puts "clock_tree: FAIL  $message"
  exit 1
}
foreach name {TREE_DB TREE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set corner SS
if {[info exists ::env(TREE_CORNER)]} {
  set corner $::env(TREE_CORNER)
}
if {$corner ni {SS FF TT}} {
  fail "TREE_CORNER must be SS, FF or TT, not $corner"
}
set port_name clk
if {[info exists ::env(TREE_CLOCK_PORT)]} {
  set port_name $::env(TREE_CLOCK_PORT)
}
set max_depth 99
if {[info exists ::env(TREE_DEPTH)]} {
  set max_depth $::env(TREE_DEPTH)
}
set branch_depth 1
if {[info exists ::env(TREE_BRANCH_DEPTH)]} {
  set branch_depth $::env(TREE_BRANCH_DEPTH)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set date [dict get {SS {211120 220122 211120 220123 211120} FF {211120 220122 211120 220123 211120} TT {201020 201020 201020 220123 201020}} $corner]
foreach threshold {R L SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} release $date {
    set file [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${threshold}VT_${corner}_nldm_$release.lib*]
    if {[llength $file] != 1} {
      fail "no single Liberty file for $family $threshold $corner"
    }
    read_liberty [lindex $file 0]
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Propagate the clocks first: clock nets of ideal clocks get no estimated wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
  set wires "SPEF $::env(TREE_SPEF)"
} elseif {[info exists ::env(TREE_GLOBAL_ROUTE)] && $::env(TREE_GLOBAL_ROUTE) eq "1"} {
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

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return -1
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return -1
  }
  return [expr {[$path arrival] * 1e12}]
}
proc slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  fail "no port $port_name"
}
puts "clock_tree: $::env(TREE_DB), $wires, corner $corner, from port $port_name"
puts [format "clock_tree: %-5s %-40s %-22s %12s %5s %18s %6s %7s %7s %7s %7s %7s" \
  depth driver cell at loads "loads' box (um)" "far" "in" "out" "slew" "min" "max"]

set sinks {}
set drivers 0
# each item: net, depth, driver name or port, driver location
set queue [list [list [$port getNet] 0 $port_name $port_name]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth driver branch
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    continue
  }
  set xs {}
  set ys {}
  set arrivals {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
    set inst [$iterm getInst]
    lappend arrivals [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {$driver eq $port_name} {
    set cell port
    set box [$port getBBox]
    set dx [expr {[$box xMin] / $dbu}]
    set dy [expr {[$box yMin] / $dbu}]
    set in_arrival 0
    set out_arrival 0
    set out_slew 0
  } else {
    set inst [$block findInst $driver]
    set cell [[$inst getMaster] getName]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [$output getAvgXY] ok x y
    set dx [expr {$x / $dbu}]
    set dy [expr {$y / $dbu}]
    set input_name [expr {[string match ICG* $cell] ? "CLK" : "A"}]
    set in_arrival [arrival "$driver/$input_name"]
    set out_arrival [arrival "$driver/[[$output getMTerm] getName]"]
    set out_slew [slew "$driver/[[$output getMTerm] getName]"]
  }
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set valid [lsearch -all -inline -not -exact $arrivals -1]
  if {[llength $valid] == 0} {
    set valid {-1}
  }
  if {$depth <= $max_depth} {
    puts [format "clock_tree: %-5d %-40s %-22s %5.1f,%5.1f %5d %5.1f-%5.1f,%5.1f-%5.1f %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f" \
      $depth $driver [regsub {_ASAP7_75t_} $cell {_}] $dx $dy [llength $loads] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
      $far $in_arrival $out_arrival $out_slew \
      [tcl::mathfunc::min {*}$valid] [tcl::mathfunc::max {*}$valid]]
  }
  incr drivers
  foreach iterm $loads arrival $arrivals {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pass [expr {[regexp {^(BUF|INV|HB|CKINV)} $master] || [string match ICG* $master]}]
    if {$pass} {
      set output [lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$depth + 1}] [$inst getName] [expr {$depth == $branch_depth ? [$inst getName] : $branch}]]
      }
      continue
    }
    set kind flop
    if {[string match fakeram* $master]} {
      set kind macro
    } elseif {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set kind gated
    }
    lappend sinks [list [$inst getName] $kind [expr {$depth + 1}] $arrival $branch]
  }
}
puts "clock_tree: $drivers drivers, [llength $sinks] sinks"

proc summary {label values} {
  set values [lsearch -all -inline -not -exact $values -1]
  if {[llength $values] == 0} {
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_tree: sinks %-28s %5d  %7.1f to %7.1f ps (spread %5.1f), mean %7.1f" \
    $label [llength $values] $low $high [expr {$high - $low}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set by_kind [dict create]
set by_depth [dict create]
set by_branch [dict create]
set all_flops {}
foreach sink $sinks {
  lassign $sink name kind depth value branch
  dict lappend by_kind $kind $value
  dict lappend by_depth "depth $depth $kind" $value
  dict lappend by_branch "below [regsub {_ASAP7_75t_} $branch {_}]" $value
  if {$kind ne "macro"} {
    lappend all_flops $value
  }
}
foreach key [lsort [dict keys $by_kind]] {
  summary $key [dict get $by_kind $key]
}
foreach key [lsort -dictionary [dict keys $by_depth]] {
  summary $key [dict get $by_depth $key]
}
foreach key [lsort -dictionary [dict keys $by_branch]] {
  summary $key [dict get $by_branch $key]
}
summary "all registers" $all_flops
