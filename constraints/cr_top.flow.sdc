# cr_top flow constraints

# The flow times the functional, MBIST and shift paths at once, so
# mbist_mode and scan_en get no case analysis and repair sees the MBIST
# muxes and the shift paths.

# define the clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer macro has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n mbist_mode scan_en scan_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ring_in_data* ring_in_valid}]

# The stream pins see BUFx2 in func and mbist but BUFx4 in shift, and the
# scan inputs the reverse, so the flow takes the weaker for setup and the
# stronger for hold. With BUFx2 for both, the scan inputs into the slices
# missed hold by 3.8 ps at FF in func (top-route-6).
set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {act_data* act_valid act_desc scan_in*}]
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {act_data* act_valid act_desc scan_in*}]
set_load 3 [get_ports act_ready]
set_load 4 [get_ports col_*]
set_load 10 [get_ports {ring_in_ready ring_out_* scan_out*}]

# find the mean clock arrivals
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Port budgets in ps, counted from each clock's mean arrival at the top's
# registers. The slices' own budgets are derived in cr_slice.func.sdc.

# activation stream
set_input_delay {*}$main -max 360 [get_ports {act_data* act_valid act_desc}]
set_input_delay {*}$main -min 0 [get_ports {act_data* act_valid act_desc}]
set_output_delay {*}$main -max 360 [get_ports act_ready]
set_output_delay {*}$main -min 0 [get_ports act_ready]

# column outputs
set_output_delay {*}$main -max 320 [get_ports col_*]
set_output_delay {*}$main -min 0 [get_ports col_*]

# ring pins
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_in_ready ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_*}]

# The resets are asynchronous and enter only synchronizers. Bound each to
# one main clock period into its first stages and drop the hold check.
set_input_delay {*}$main 0 [get_ports {rst_n ring_rst_n}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Sort the scan pins by clock. Chains 0 to 47 are the slices', 12 each,
# and 48 to 71 the top's. The last chain of each slice (11, 23, 35, 47) and
# of the top (71) shifts on ring_clk, the other 67 on clk.
set main_scan_in {}
set main_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {($chain < 48 && $chain % 12 == 11) || $chain == 71} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend main_scan_in "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
  }
}

# Scan pins carry data only in shift mode, but the scan flops' SI checks
# stay active with scan_en at 0. Outside shift mode the pins keep 100 ps
# outside the top, because the chains of slices 2 and 3 run about 400 um to
# the west edge.
set_input_delay {*}$main -max 100 [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max 100 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$ring -max 100 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 100 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Mode pins change only while rst_n is asserted, so the flow gives them a
# second cycle. The slices' views ask for mbist_mode 380 ps ahead of their
# clock pin, which the fanout to four slices cannot meet in one cycle, and
# the sign-off modes hold these pins constant in any case.
set_input_delay {*}$main -max -909 [get_ports {mbist_mode scan_en scan_mode}]
set_input_delay {*}$main -min 0 [get_ports {mbist_mode scan_en scan_mode}]

# Hold scan_mode at 0. Its only paths are the reset synchronizers' bypass
# and the clock gates' test enables, which are no functional paths, and
# repair spent minutes on the bypass into ring_in_ready.
set_case_analysis 0 [get_ports scan_mode]

# Every path between clk and ring_clk ends in a synchronizer or in a word
# held stable by a handshake. Bound it to one main clock period and drop
# its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
