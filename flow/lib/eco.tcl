# Post-route ECO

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

# repair slew, then setup and hold with margins
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
eco_timing repaired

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

# route with the flow's own detailed-route settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report] $route_args]
file delete -force $drc_report
log_cmd detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]

# repair antennas as the route stage does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
    && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# stop on any routing violation or open net
if {![file exists $drc_report]} {
  error "eco: the detailed router wrote no report $drc_report"
}
set reported [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
eco_say "$violations routing violations left ($reported in $drc_report)"
if {$violations > 0 || $reported > 0} {
  error "eco: routing violations left, see $drc_report"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill the rows again
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# write the stage's result for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
eco_say "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
