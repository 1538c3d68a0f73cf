# Post-route ECO, second part: detailed route, antennas and fill, from the
# globally routed database of flow/lib/eco.tcl.
#
# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that the repair did not touch, next to a new or moved
# cell, or with DRT-0206 on a net whose connection it broke. flow/eco.mk
# then lists the pins and nets that it names in ECO_ROUTE_LIST and runs this
# script again: the wires of those nets are destroyed here, so that the
# router routes them afresh.

source $::env(SCRIPTS_DIR)/util.tcl

proc eco_say {text} {
  puts "eco route: $text"
  flush stdout
}

# read the cells as the flow's route stage does
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ROUTE_SOURCE)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco route: $::env(ECO_ROUTE_SOURCE) holds no global route"
}

# Destroy the wires of the listed nets: each line names a pin ("pin
# INSTANCE/TERM") or a net ("net NAME").
proc eco_find_net {block kind name} {
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco route: no net '$name'"
    }
    return $net
  }
  if {$kind ne "pin"} {
    error "eco route: '$kind $name' names neither a pin nor a net"
  }
  set cut [string last / $name]
  if {$cut < 0} {
    error "eco route: '$name' is no instance pin"
  }
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set term_name [string range $name [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: no instance '$inst_name' for the pin '$name'"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: the pin '$name' has no net"
  }
  return [$iterm getNet]
}

set listed 0
set destroyed 0
if {[env_var_exists_and_non_empty ECO_ROUTE_LIST] && [file exists $::env(ECO_ROUTE_LIST)]} {
  set file [open $::env(ECO_ROUTE_LIST)]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    incr listed
    set kind [lindex [split $line " "] 0]
    set name [string range $line [expr {[string length $kind] + 1}] end]
    set net [eco_find_net $block $kind $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    eco_say "route [$net getName] afresh, for the $kind $name"
  }
}
eco_say "$listed pins and nets listed, $destroyed wires destroyed for them"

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
  error "eco route: the detailed router wrote no report $drc_report"
}
set file [open $drc_report]
set reported [regexp -all -line {^\s*violation type:} [read $file]]
close $file
eco_say "$violations routing violations left ($reported in $drc_report)"
if {$violations > 0 || $reported > 0} {
  error "eco route: routing violations left, see $drc_report"
}
if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}

# fill the rows again
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# write the stage's result for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_ROUTE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
eco_say "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
