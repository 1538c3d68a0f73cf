# Hand-off abstract and timing views

source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set source $::env(HANDOFF_SOURCE)

# write the abstract, which needs no timing
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef $::env(HANDOFF_LEF)
  read_db $source
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  file rename -force $lef.tmp $lef
  puts "handoff views: wrote $lef from $source"
  exit
}

# silence the known library warnings
source_env_var_if_exists PLATFORM_TCL

# Load exactly one corner. With several corners in one session,
# write_timing_model gives every view the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "handoff views: load one corner, not '$::env(CORNERS)'"
}
set view_corner [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "handoff views: $design at $view_corner from $source"
read_db $source

# Read the parasitics before the constraints and again after them, as
# scripts/flat_timing.tcl does, because the port loads are timed wrongly
# until the SPEF is reread.
set spef $::env(HANDOFF_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# write the Liberty view
# The parent adds its own source latency, so the model must not hold one.
# Note that write_timing_model leaves the timing derates out of the view,
# so paths that end inside this block lose them at the parent.
set_clock_latency -source 0 [all_clocks]
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name ${design}_$view_corner -cell_name $design $lib.tmp
file rename -force $lib.tmp $lib
puts "handoff views: wrote $lib"
