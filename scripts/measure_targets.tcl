# Layout figures against their targets

set project [file normalize [file join [file dirname [info script]] ..]]
set rows {}
set failures 0

# Each row is printed in the table at the end. A target of "-" is
# reported only.
proc row {item value target passed} {
  global rows failures
  if {$passed eq "-"} {
    set result "-"
  } elseif {$passed} {
    set result pass
  } else {
    set result FAIL
    incr failures
  }
  lappend rows [list $item $value $target $result]
}

proc stop {message} {
  puts "measure_targets: FAIL $message"
  exit 1
}

# load the database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no database loaded, run openroad -exit -no_init -db DATABASE.odb scripts/measure_targets.tcl"
}
set design [$block getName]
if {$design ni {cr_slice cr_top}} {
  stop "unknown design $design"
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
puts "measure_targets: $design"

# measure the outlines
set die [$block getDieArea]
set core [$block getCoreArea]
row "die" [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]] "-" "-"
row "core" [format "%.3f x %.3f um at %.3f, %.3f" [microns [$core dx]] [microns [$core dy]] \
  [microns [$core xMin]] [microns [$core yMin]]] "-" "-"

# sort the instances
set macros {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match "FILLER*" [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match "*_SL" [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}

# measure the utilization of cells, taps and macros over the core
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
if {$design eq "cr_slice"} {
  row "utilization" $detail "56% +- 1" [expr {abs($utilization - 56.0) <= 1.0}]
} else {
  row "utilization" $detail "-" "-"
}

# count the SLVT share of the standard cells
if {$cells == 0} {
  row "SLVT share" "no standard cells" "<= 25%" 0
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  row "SLVT share" [format "%.2f%% (%d of %d cells, %.0f um2)" $share $slvt_cells $cells $slvt_area] \
    "<= 25%" [expr {$share <= 25.0}]
}

# list the macro orientations and check the slices are in R0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set value [format "%s %s at %.3f, %.3f" [[$inst getMaster] getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
  if {[[$inst getMaster] getName] eq "cr_slice"} {
    row "orient $name" $value "R0" [expr {$orient eq "R0"}]
  } else {
    row "orient $name" $value "-" "-"
  }
}

# Measure each channel as the gap from a macro to its nearest neighbour to
# the east that overlaps it in y, or to the north that overlaps it in x.
set slice_channels 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach direction {east north} {
    set nearest ""
    set gap ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$direction eq "east"} {
        set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set distance [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set distance [expr {[$other_box yMin] - [$box yMax]}]
      }
      if {$other ne $inst && $overlap > 0 && $distance >= 0 && ($gap eq "" || $distance < $gap)} {
        set gap $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set item "channel [$inst getName] to [$nearest getName]"
    set value [format "%.3f um %s" [microns $gap] $direction]
    set both_slices [expr {[[$inst getMaster] getName] eq "cr_slice" && [[$nearest getMaster] getName] eq "cr_slice"}]
    if {$both_slices} {
      incr slice_channels
      row $item $value "<= 12 um" [expr {[microns $gap] <= 12.0}]
    } else {
      row $item $value "-" "-"
    }
  }
}
if {$design eq "cr_top"} {
  row "slice channels" "$slice_channels found" "3" [expr {$slice_channels == 3}]
}

# check no two macros overlap
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      row "overlap [$inst getName] and [$other getName]" \
        [format "%.3f x %.3f um" [microns $overlap_x] [microns $overlap_y]] "none" 0
    }
  }
}

# collect the routing layers of signal nets
set top_allowed [expr {$design eq "cr_slice" ? 6 : 7}]
set layers [dict create]
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict incr layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict incr layers [[$via getBottomLayer] getName]
      dict incr layers [[$via getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict incr layers [[$via getBottomLayer] getName]
      dict incr layers [[$via getTopLayer] getName]
    }
  }
}
if {$routed == 0} {
  row "signal layers" "not routed, not measured" "M1 to M$top_allowed" "-"
} else {
  set numbers {}
  foreach layer [dict keys $layers] {
    if {[regexp {^M(\d+)$} $layer -> number]} {
      lappend numbers $number
    } else {
      lappend numbers 99
    }
  }
  set used [lsort -integer $numbers]
  row "signal layers" "[join [lsort [dict keys $layers]] {, }] on $routed nets" "M1 to M$top_allowed" \
    [expr {[lindex $used end] <= $top_allowed}]
}

# Time a database with a clock tree at the slow corner in func mode, with
# the parasitics of MEASURE_SPEF or, without it, wires estimated from
# placement. MEASURE_SLICE_LIB names the slice's Liberty view for cr_top.
set tree_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
if {$tree_cells == 0} {
  row "clock tree" "no clock tree, not measured" "-" "-"
} else {
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
  }
  set platform $flow_home/platforms/asap7
  set libraries {}
  foreach threshold {R L SL} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}VT_SS_nldm_$release
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram7_256x34.lib
  if {$design eq "cr_top"} {
    set slice_lib $project/build/cr_slice/results/cr_slice_slow.lib
    if {[info exists ::env(MEASURE_SLICE_LIB)]} {
      set slice_lib $::env(MEASURE_SLICE_LIB)
    }
    lappend libraries $slice_lib
  }
  foreach library $libraries {
    if {![file readable $library]} {
      stop "no Liberty file $library"
    }
    read_liberty $library
  }

  # time the func mode with a propagated tree
  set sdc_file $project/constraints/$design.func.sdc
  if {![file readable $sdc_file]} {
    stop "no constraints $sdc_file"
  }
  source $platform/setRC.tcl
  set clock_tree_built 1
  read_sdc $sdc_file

  # Propagate the clocks before any estimate: the clock nets of ideal
  # clocks get no estimated wires.
  set_propagated_clock [all_clocks]
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    if {![file readable $::env(MEASURE_SPEF)]} {
      stop "no parasitics $::env(MEASURE_SPEF)"
    }
    read_spef $::env(MEASURE_SPEF)
    row "clock wires" "SPEF [file tail $::env(MEASURE_SPEF)]" "-" "-"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    row "clock wires" "placement estimate, clock nets on M5" "-" "-"
  }

  # Average the early and late arrival of the rising edge at each flop.
  # Clock gates and macros are left out, as they are no sinks of the tree.
  sta::find_timing -full_update
  foreach clock [all_clocks] {
    set arrivals {}
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
      set cell [get_property [$pin instance] ref_name]
      if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "cr_slice"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early ne "NULL" && $late ne "NULL"} {
        lappend arrivals [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e12}]
      }
    }
    if {[llength $arrivals] == 0} {
      row "clock $name" "no register timed" "-" 0
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    row "clock $name insertion" [format "%.1f ps mean, %.1f to %.1f" $mean $low $high] "-" "-"
    row "clock $name skew" [format "%.1f ps over %d flops" [expr {$high - $low}] [llength $arrivals]] "-" "-"
  }
}

# print the table
set widths {0 0 0 0}
set header [list item value target result]
foreach line [concat [list $header] $rows] {
  set index 0
  foreach field $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set format "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %-[lindex $widths 2]s  %s"
puts [format $format {*}$header]
foreach line $rows {
  puts [format $format {*}$line]
}

# report the verdict
if {$failures > 0} {
  puts "measure_targets: FAIL $design, $failures targets missed"
  exit 1
}
puts "measure_targets: PASS $design"
