# What-if for scripts/flat_timing.tcl: add delay to cells' input-to-output
# arcs, as a planning estimate of a clock-tree change before it is made.
#
# FLAT_WHATIF_ADD="INSTANCE PS [INSTANCE PS ...]" adds PS picoseconds to the
# rising and falling arcs from pin A to pin Y of each named instance (a
# buffer). The arc's delay is read from the timed design and then fixed
# with set_assigned_delay, so the output slew stays as computed.

if {![info exists ::env(FLAT_WHATIF_ADD)] || [llength $::env(FLAT_WHATIF_ADD)] % 2 != 0
    || [llength $::env(FLAT_WHATIF_ADD)] == 0} {
  puts "flat_timing: FAIL  FLAT_WHATIF_ADD must list instance and picoseconds in pairs"
  exit 1
}
# time the design once, so that the arrivals exist
report_worst_slack -max
foreach {instance extra} $::env(FLAT_WHATIF_ADD) {
  set input [get_pins -quiet $instance/A]
  set output [get_pins -quiet $instance/Y]
  if {[llength $input] != 1 || [llength $output] != 1} {
    puts "flat_timing: FAIL  what-if: no buffer $instance with pins A and Y"
    exit 1
  }
  set from [lindex [$input vertices] 0]
  set to [lindex [$output vertices] 0]
  foreach edge {rise fall} {
    set in_path [sta::vertex_worst_arrival_path_rf $from $edge max]
    set out_path [sta::vertex_worst_arrival_path_rf $to $edge max]
    if {$in_path eq "NULL" || $out_path eq "NULL"} {
      puts "flat_timing: FAIL  what-if: $instance is not on a timed path"
      exit 1
    }
    set delay [expr {([$out_path arrival] - [$in_path arrival]) * 1e12}]
    set_assigned_delay -cell -from $input -to $output -$edge [expr {$delay + $extra}]
    puts [format "flat_timing: what-if %s %s A to Y %.1f ps, now %.1f ps" $instance $edge $delay [expr {$delay + $extra}]]
  }
}
