# Post-route ECO, first part: repair, legalize and route globally. The
# detailed route runs in a session of its own (flow/lib/eco_route.tcl), so
# that it can be run again from this stage's database.

source $::env(SCRIPTS_DIR)/load.tcl

set block_name $::env(DESIGN_NAME)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)

# print a progress line
proc eco_say {text} {
  puts "eco: $text"
  flush stdout
}

# list a net's pins in order
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# report the worst slacks of each corner
proc eco_worst {corner path_delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc eco_timing {label} {
  foreach corner $::env(CORNERS) {
    eco_say [format "%-8s %-5s setup %7.1f ps  hold %7.1f ps" $label $corner \
      [eco_worst $corner max] [eco_worst $corner min]]
  }
  eco_say [format "%-8s %d setup and %d hold endpoints under zero, %d slew and %d capacitance misses" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# read the routed design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
log_cmd read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
eco_say "$block_name from $::env(ECO_SOURCE)"

# Read each corner's parasitics from a file, and never extract here.
# Extraction orders the routed wires for RC, and the detailed router then
# reads them wrongly (431,297 violations at 30% of the first iteration in
# slice-eco-1, against 31 on the same wires unextracted).
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if {![env_var_exists_and_non_empty $variable]} {
    error "eco: no parasitics for the $corner corner (set $variable)"
  }
  log_cmd read_spef -corner $corner $::env($variable)
}
eco_timing before

# set up the routing as the flow's route stage does
source_env_var_if_exists FASTROUTE_TCL
log_cmd remove_fillers
log_cmd global_route -start_incremental

# record the cells and nets that repair may change
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] [eco_pins $net]
}

# With ECO_HOLD_PORT_NETS set, leave the port nets and the cells on them
# out of repair, and route every port net afresh. The top's pins lie off
# the routing tracks, and the router works out access only for the pins of
# the nets that it routes afresh: where it ripped up an untouched port net
# to clear a violation, it left the port unconnected (DRT-0206 on
# ring_in_data[7], runs top-eco-2 and top-eco-3; in top-eco-3 the ring_clk
# port lost its stub without an error, and sign-off's lvs found it open).
# Repair then buffers the paths from and to ports inside their port buffers.
set held_nets {}
set held_insts {}
set hold_ports [expr {[env_var_exists_and_non_empty ECO_HOLD_PORT_NETS] && $::env(ECO_HOLD_PORT_NETS)}]
foreach bterm [expr {$hold_ports ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
}
eco_say "[llength $held_nets] port nets and [llength $held_insts] cells on them held"

# With ECO_SLICE_BALANCE set (the top's TOP_ECO_SLICE_BALANCE), balance the
# register tree against the slices' registers again, on the routed
# parasitics, at each corner with that corner's slice view insertion
# (cr_balance_slices_routed in flow/cr_top/clock_balance.tcl).
if {[env_var_exists_and_non_empty ECO_SLICE_BALANCE] && $::env(ECO_SLICE_BALANCE)} {
  source $::env(CR_FLOW_DIR)/cr_top/clock_balance.tcl
  set insertion_files [dict create]
  foreach corner $::env(CORNERS) {
    dict set insertion_files $corner $::env(CR_SLICE_VIEWS_DIR)/cr_slice_$corner.insertion
  }
  # With ECO_CHAIN_CELL set (the top's TOP_ECO_CHAIN_CELL), the clk
  # register tree's chain takes that cell first, and so do its balance
  # buffers, so that one buffer's delay is read from that cell.
  set balance_cells [dict create clk BUFx12_ASAP7_75t_R ring_clk BUFx12_ASAP7_75t_R]
  if {[env_var_exists_and_non_empty ECO_CHAIN_CELL]} {
    cr_chain_to_cell clk {u_slice0 u_slice1 u_slice2 u_slice3} $::env(ECO_CHAIN_CELL)
    dict set balance_cells clk $::env(ECO_CHAIN_CELL)
  }
  foreach clock {clk ring_clk} {
    cr_balance_slices_routed $clock {u_slice0 u_slice1 u_slice2 u_slice3} $insertion_files \
      [dict get $balance_cells $clock] 4
  }
  eco_timing balanced
}

# With ECO_CLOCK_FAR_LOADS set to a distance in um (the slice's
# SLICE_ECO_CLOCK_FAR_LOADS), buffer the far loads of each ring_clk leaf
# beside its driver. The new nets carry no parasitics here, so their wires
# are seen only once routed.
if {[env_var_exists_and_non_empty ECO_CLOCK_FAR_LOADS] && $::env(ECO_CLOCK_FAR_LOADS) > 0} {
  source $::env(CR_FLOW_DIR)/lib/clock_far_loads.tcl
  cr_buffer_far_loads clknet_*ring_clk $::env(ECO_CLOCK_FAR_LOADS) BUFx12_ASAP7_75t_R
  eco_timing far
}

# With ECO_CLOCK_BALANCE set, size the register tree's drivers again on the
# routed parasitics (off in the flow, SLICE_ECO_CLOCK_BALANCE). The tree was
# balanced on placement estimates, and its leaves came out 5.8 ps apart
# (standard deviation) at SS once routed (trial-spine-1); the second
# balance helped at FF there and hurt at SS in trial-flow-1. The clock gates keep their cells: a wider gate moves its
# enable pin off that net's routes, and repair then stops on RSZ-0074.
if {[env_var_exists_and_non_empty ECO_CLOCK_BALANCE] && $::env(ECO_CLOCK_BALANCE)} {
  source $::env(CR_FLOW_DIR)/lib/clock_tree.tcl
  cr_find_register_tree
  cr_balance_tree {trunk mid leaf mid leaf} [dict replace [cr_tree_candidates] gate {}] 0
  eco_timing balanced
}

# With ECO_PORT_TRIM set, size the leaves that clock port registers so that
# those registers come together on the routed parasitics (the port
# registers' window, SLICE_ECO_PORT_TRIM). Clock gates keep their cells, as
# above.
if {[env_var_exists_and_non_empty ECO_PORT_TRIM] && $::env(ECO_PORT_TRIM)} {
  source $::env(CR_FLOW_DIR)/lib/clock_tree.tcl
  cr_find_register_tree
  set candidates [cr_tree_candidates]
  dict set candidates gate {}
  dict lappend candidates buffer BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
  cr_trim_port_leaves [cr_port_register_pins clk bc_* col_*] $candidates 2
  eco_timing trimmed
}

# ECO_SETUP_SEQUENCE limits the setup repair's moves. On the slice with its
# own tree, buffer removal crashed (segmentation fault) and rebuffering
# stopped on RSZ-0074, both while building buffered nets from the global
# routes (trial-spine-1).
set setup_options {}
if {[env_var_exists_and_non_empty ECO_SETUP_SEQUENCE]} {
  lappend setup_options -sequence $::env(ECO_SETUP_SEQUENCE)
}

# Repair slew and capacitance with margins, where ECO_REPAIR_DESIGN is set
# (SLICE_ECO_REPAIR_DESIGN, TOP_ECO_REPAIR_DESIGN). The nets that it makes
# carry no parasitics here, since they come from a SPEF alone (an estimate
# from placement ahead of the SPEF stops repair on EST-0104), so what they
# cost is seen only once routed: in release-4's slice, which had no slew or
# capacitance miss, it put a BUFx2 on a 32 fF net that read as met in the
# ECO and cost 27 ps at sign-off (setup +10.6 ps in the ECO, -16.4 ps at
# SS, lane_data_q[229] to column 5's assembly_cur).
if {![env_var_exists_and_non_empty ECO_REPAIR_DESIGN] || $::env(ECO_REPAIR_DESIGN)} {
  log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}

# repair setup and hold with margins
log_cmd repair_timing -setup -setup_margin $setup_margin {*}$setup_options -verbose
# With ECO_RECOVER_AREA set to a percentage, size down cells on that share
# of the paths with slack above the setup margin, on the routed
# parasitics, ahead of hold repair (a trial switch, SLICE_ECO_RECOVER_AREA).
if {[env_var_exists_and_non_empty ECO_RECOVER_AREA] && $::env(ECO_RECOVER_AREA) > 0} {
  set area_before [eco_cell_area]
  log_cmd repair_timing -recover_power $::env(ECO_RECOVER_AREA) -setup_margin $setup_margin -verbose
  eco_say [format "recovered %.1f um2 of standard cells (%.1f to %.1f)" \
    [expr {$area_before - [eco_cell_area]}] $area_before [eco_cell_area]]
  eco_timing recovered
}
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
eco_timing repaired
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# Legalize with every unchanged cell locked. Left placed, the legalizer
# shifts neighbours of the new cells, and each shifted cell costs the
# wires of all its nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
    continue
  }
  if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# find the cells that are new, resized or moved
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    dict set changed $name 1
  }
}
eco_say "[dict size $changed] cells new, resized or moved, [llength $locked] held in place"

# destroy the wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_pins $net]}]
  if {$hold_ports && [llength [$net getBTerms]] > 0} {
    set dirty 1
  }
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
eco_say "$touched nets to route again"

# connect the supplies of the new cells
global_connect

# route the touched nets globally
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Write the globally routed database for the detailed route.
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
eco_say "wrote $::env(RESULTS_DIR)/6_eco_grt.odb"
