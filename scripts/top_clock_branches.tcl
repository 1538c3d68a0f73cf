# Top clock branches to the slices
#
# usage: BRANCH_DB=ODB BRANCH_SDC=SDC BRANCH_SPEF=SPEF [BRANCH_CORNER=SS|FF]
#        [BRANCH_SLICE_LIB=LIB]
#        openroad -exit -no_init -no_splash -threads 4 scripts/top_clock_branches.tcl
# Traces clk from its port to each u_sliceN/clk and to the top's register
# root clkbuf_regs_0_clk. The slice view defaults to the corner's
# build/cr_slice/results/cr_slice_slow.lib or cr_slice_fast.lib. Reports only.

proc fail {message} {
  puts "top_branches: FAIL  $message"
  exit 1
}

proc input_file {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set path $::env($name)
  } elseif {$default ne ""} {
    set path $default
  } else {
    fail "$name is not set"
  }
  if {![file readable $path]} {
    fail "$name: no file $path"
  }
  return $path
}

# read the arguments
set project [file normalize [file join [file dirname [info script]] ..]]
set corner SS
if {[info exists ::env(BRANCH_CORNER)] && $::env(BRANCH_CORNER) ne ""} {
  set corner $::env(BRANCH_CORNER)
}
if {$corner ni {SS FF}} {
  fail "BRANCH_CORNER must be SS or FF, not $corner"
}
set db_file [input_file BRANCH_DB]
set sdc_file [input_file BRANCH_SDC]
set spef_file [input_file BRANCH_SPEF]
set view [dict get {SS slow FF fast} $corner]
set slice_lib [input_file BRANCH_SLICE_LIB $project/build/cr_slice/results/cr_slice_$view.lib]
puts "top_branches: corner $corner"
puts "top_branches: database $db_file"
puts "top_branches: constraints $sdc_file"
puts "top_branches: parasitics $spef_file"
puts "top_branches: slice view $slice_lib"

# read the corner's Liberty
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${family}_${threshold}VT_${corner}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram7_256x34.lib $slice_lib
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# load the design
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "cr_top"} {
  fail "$db_file holds no cr_top"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
read_sdc $sdc_file
puts "top_branches: reading parasitics"
read_spef $spef_file
set_propagated_clock [all_clocks]
sta::find_timing -full_update

# look up drivers and inputs
proc microns {value} {
  return [expr {$value / $::dbu}]
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Trace a load back to the clk port. Each stage is {net driver load},
# from the port down, with the port's dbBTerm as the first driver.
proc trace_branch {load} {
  set stages {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      fail "[pin_name $load] is not connected"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "net [$net getName] has no driver"
    }
    set stages [linsert $stages 0 [list $net $driver $load]]
    if {[string match "*dbBTerm*" $driver]} {
      if {[$driver getName] ne "clk"} {
        fail "branch to [pin_name [lindex $stages end 2]] starts at port [$driver getName]"
      }
      return $stages
    }
    set load [input_of [$driver getInst]]
    if {$load eq "NULL"} {
      fail "[[$driver getInst] getName] has no connected input"
    }
  }
  fail "branch to [pin_name [lindex $stages end 2]] is deeper than 64 stages"
}

proc pin_name {term} {
  if {[string match "*dbBTerm*" $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc term_location {term} {
  if {[string match "*dbBTerm*" $term]} {
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$term getAvgXY] ok x y
  return [list [microns $x] [microns $y]]
}

# Measure a routed net from its odb wire. Lengths are summed per layer
# between the decoded path points, and vias are counted by the pair of
# layers they join.
proc wire_figures {net} {
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] == 2} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        dict incr lengths $layer $step
      }
      set previous [list $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
    }
  }
  $decoder -delete
  return [list $lengths $vias]
}

# Sum each wanted net's total capacitance and resistance from the SPEF.
# Only the name map entries and the sections of those nets are kept.
proc spef_figures {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set cap_scale 1.0
  set res_scale 1.0
  set index [dict create]
  set figures [dict create]
  set current ""
  set section ""
  set channel [open $file r]
  fconfigure $channel -buffersize 1048576
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set keyword [lindex [split $line " "] 0]
      switch -- $keyword {
        *C_UNIT {
          lassign $line - value unit
          set cap_scale [expr {$value * [dict get {PF 1e3 FF 1.0 NF 1e6} [string toupper $unit]]}]
        }
        *R_UNIT {
          lassign $line - value unit
          set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          lassign $line - reference total
          set name $reference
          if {[dict exists $index $reference]} {
            set name [dict get $index $reference]
          }
          if {[dict exists $wanted $name]} {
            set current $name
            dict set figures $name [list [expr {$total * $cap_scale}] 0.0]
          } else {
            set current ""
          }
          set section net
        }
        *RES {
          set section [expr {$current eq "" ? "net" : "res"}]
        }
        *CAP - *CONN - *INDUC {
          set section net
        }
        *END {
          set current ""
          set section ""
        }
        default {
          if {$section eq "map"} {
            set name [lindex $line 1]
            if {[dict exists $wanted $name]} {
              dict set index $keyword $name
            }
          }
        }
      }
    } elseif {$section eq "res" && $line ne ""} {
      lassign [dict get $figures $current] cap res
      dict set figures $current [list $cap [expr {$res + [lindex $line 3] * $res_scale}]]
    }
  }
  close $channel
  return $figures
}

# the latest rising arrival at a pin, in ps
proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return ""
    }
    set pin [sta::get_port_pin $port]
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [format %.1f [expr {[$path arrival] * 1e12}]]
}
proc late_slew {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  return [format %.1f [get_property $pin slew_max]]
}

# find the slice pins and the register root
set targets {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    fail "no instance u_slice$index"
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    fail "u_slice$index has no clk pin"
  }
  lappend targets u_slice$index $iterm
}
set root [$block findInst clkbuf_regs_0_clk]
if {$root eq "NULL"} {
  fail "no register root clkbuf_regs_0_clk"
}
lappend targets registers [input_of $root]

# trace the branches
set branches [dict create]
set nets [dict create]
dict for {target iterm} $targets {
  dict set branches $target [trace_branch $iterm]
  foreach stage [dict get $branches $target] {
    dict set nets [[lindex $stage 0] getName] [lindex $stage 0]
  }
}
puts "top_branches: [dict size $branches] branches over [dict size $nets] nets"

# measure the nets
puts "top_branches: summing [dict size $nets] nets in the SPEF"
set parasitics [spef_figures $spef_file [dict keys $nets]]
set wires [dict create]
dict for {name net} $nets {
  dict set wires $name [wire_figures $net]
  if {![dict exists $parasitics $name]} {
    fail "net $name is not in $spef_file"
  }
}

# report the nets
puts ""
puts "top_branches: nets"
puts [format "top_branches: %-30s %6s %8s %8s %5s  %-40s %s" net loads "wire um" "C fF" "R ohm" "length by layer (um)" "vias"]
dict for {name net} $nets {
  lassign [dict get $wires $name] lengths vias
  set total 0
  set by_layer {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend by_layer [format "%s %.2f" $layer [microns [dict get $lengths $layer]]]
  }
  set via_count 0
  set by_pair {}
  foreach pair [lsort [dict keys $vias]] {
    incr via_count [dict get $vias $pair]
    lappend by_pair "$pair x[dict get $vias $pair]"
  }
  lassign [dict get $parasitics $name] cap res
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts [format "top_branches: %-30s %6d %8.2f %8.1f %5.1f  %-40s %d (%s)" $name $loads [microns $total] \
    $cap $res [join $by_layer ", "] $via_count [join $by_pair ", "]]
}

# report each branch stage by stage
dict for {target stages} $branches {
  puts ""
  puts "top_branches: branch to [pin_name [lindex $stages end 2]] ([llength $stages] nets, [expr {[llength $stages] - 1}] buffers)"
  puts [format "top_branches: %-28s %-20s %15s %7s %7s %7s  %-28s %-24s %15s %7s %7s" \
    driver cell "origin (um)" "in ps" "out ps" "slew" net load "load pin (um)" "reach" "load ps"]
  foreach stage $stages {
    lassign $stage net driver load
    if {[string match "*dbBTerm*" $driver]} {
      set cell port
      set where [term_location $driver]
      set in_arrival -
      set out_arrival [late_arrival [$driver getName]]
      set slew -
    } else {
      set inst [$driver getInst]
      set cell [regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}]
      lassign [$inst getLocation] x y
      set where [list [microns $x] [microns $y]]
      set in_arrival [late_arrival [pin_name [input_of $inst]]]
      set out_arrival [late_arrival [pin_name $driver]]
      set slew [late_slew [pin_name $driver]]
    }
    set load_where [term_location $load]
    set reach [expr {abs([lindex $load_where 0] - [lindex [term_location $driver] 0]) \
      + abs([lindex $load_where 1] - [lindex [term_location $driver] 1])}]
    puts [format "top_branches: %-28s %-20s %7.2f,%7.2f %7s %7s %7s  %-28s %-24s %7.2f,%7.2f %7.1f %7s" \
      [pin_name $driver] $cell {*}$where $in_arrival $out_arrival $slew [$net getName] \
      [pin_name $load] {*}$load_where $reach [late_arrival [pin_name $load]]]
  }
}

# find where each branch parts from the others
puts ""
puts "top_branches: common points"
set names [dict keys $branches]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    set shared 0
    foreach one [dict get $branches $first] other [dict get $branches $second] {
      if {$one eq "" || $other eq "" || [lindex $one 0] ne [lindex $other 0]} {
        break
      }
      incr shared
    }
    if {$shared == 0} {
      puts "top_branches: $first and $second share nothing"
      continue
    }
    lassign [lindex [dict get $branches $first] [expr {$shared - 1}]] net driver
    puts [format "top_branches: %-10s and %-10s part on net %-28s shared buffers %d, last shared driver %s at %s ps" \
      $first $second [$net getName] [expr {$shared - 1}] [pin_name $driver] [late_arrival [pin_name $driver]]]
  }
}

# summarize the slice pins
puts ""
foreach target $names {
  set stages [dict get $branches $target]
  set load [lindex $stages end 2]
  puts [format "top_branches: %-10s %-24s %d buffers, arrival %s ps (rise, late, %s)" \
    $target [pin_name $load] [expr {[llength $stages] - 1}] [late_arrival [pin_name $load]] $corner]
}

# report the stage-2 registers that launch into each slice
set stage_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  if {[regexp {^u_bcast\\?[/.]u_stage([0-3])\\?[/.]} [get_full_name $pin] -> index]} {
    dict lappend stage_pins $index $pin
  }
}
for {set index 0} {$index < 4} {incr index} {
  if {![dict exists $stage_pins $index]} {
    fail "no register of u_bcast.u_stage$index found"
  }
  set arrivals {}
  foreach pin [dict get $stage_pins $index] {
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  puts [format "top_branches: u_bcast.u_stage%d %4d registers, arrival %.1f to %.1f ps (rise, late, %s)" \
    $index [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $corner]
}
