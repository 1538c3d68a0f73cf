# Clock arrival at the top's stage-2 registers and at each slice's clk pin
#
# usage: from the flow, with the top's design configuration:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/cr_top/config.mk ... run \
#     RUN_SCRIPT=scripts/top_stage_clocks.tcl STAGE_DB=ODB STAGE_SDC=SDC
# Loads the top at the flow's corners with the slices as their views,
# estimates the wires from placement (clock wires on M5, as the flow does)
# and prints, for each slice and corner, the latest rising arrival at its
# clk pin and the range and mean at the stage-2 registers that launch into
# its bc_* pins. With the slice's own arrivals at its capture registers
# (scripts/slice_capture_clocks.tcl, counted from its clk pin), these give
# the broadcast hop's pairs before the top is routed. Reports only.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {STAGE_DB STAGE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "stage_clocks: FAIL  $name is not set or not readable"
    exit 1
  }
}
load_design [file tail $::env(STAGE_DB)] [file tail $::env(STAGE_SDC)]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latest rising arrival (ps) at a pin, for each corner: cr_corner_arrivals
source $::env(CR_FLOW_DIR)/cr_top/clock_balance.tcl

sta::find_timing
foreach index {0 1 2 3} {
  set slice u_slice$index
  set stage [dict create]
  foreach pin [sta::get_fanin -to [get_pins $slice/bc_*] -startpoints_only -flat -trace_arcs all] {
    if {[$pin instance] eq "NULL" || ![regexp {^(SDFH|DFF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    set clock [get_pins -of_objects [$pin instance] -filter "name == CLK"]
    dict set stage [get_full_name $clock] $clock
  }
  if {[dict size $stage] == 0} {
    puts "stage_clocks: FAIL  no stage-2 register launches into $slice"
    exit 1
  }
  set pin_arrivals [cr_corner_arrivals [get_pins $slice/clk]]
  set stage_arrivals [lmap pin [dict values $stage] {cr_corner_arrivals $pin}]
  dict for {corner pin_arrival} $pin_arrivals {
    set values [lmap arrivals $stage_arrivals {dict get $arrivals $corner}]
    puts [format "stage_clocks: %-5s %s clk pin %.1f ps, %d stage-2 registers %.1f to %.1f ps, mean %.1f" \
      $corner $slice $pin_arrival [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
