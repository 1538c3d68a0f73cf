# ECO timing report, one corner

source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "eco report: load one corner, not '$::env(CORNERS)'"
}
set report_corner [lindex $::env(CORNERS) 0]
set label $::env(ECO_REPORT_LABEL)

# read one corner's cells, the layout, its parasitics and the mode's SDC
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_ODB)
read_spef $::env(ECO_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_REPORT_SDC)
set_propagated_clock [all_clocks]

# count the endpoints under zero slack
proc eco_failing {path_delay} {
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $count $total]
}

# report setup, hold and slew
lassign [eco_failing max] setup_count setup_total
lassign [eco_failing min] hold_count hold_total
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco report: %s %s setup %.1f ps (%d endpoints, %.1f ps in all)" \
  $label $report_corner $setup $setup_count $setup_total]
puts [format "eco report: %s %s hold %.1f ps (%d endpoints, %.1f ps in all)" \
  $label $report_corner $hold $hold_count $hold_total]
puts [format "eco report: %s %s slew misses %d, worst slew slack %.1f ps" \
  $label $report_corner [sta::max_slew_violation_count] \
  [sta::max_slew_check_slack]]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
