# cr_slice constraints, shift mode

# define the clocks, both shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Shift mode: MBIST off.
set_case_analysis 0 [get_ports mbist_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: clock gates open.
set_case_analysis 1 [get_ports scan_mode]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n slice_id mbist_mode scan_en scan_mode scan_in* bc_* ring_in_*}]
set_load 4 [get_ports col_*]
set_load 10 [get_ports {ring_out_* scan_out*}]

# find the mean clock arrivals
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Port budgets in ps, as derived in cr_slice.func.sdc. The functional
# budgets stay as they are, and the scan pins get theirs.

# broadcast and reset inputs
set_input_delay {*}$main -max 200 [get_ports {bc_* rst_n}]
set_input_delay {*}$main -min 40 [get_ports bc_*]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# column outputs
set_output_delay {*}$main -max 420 [get_ports col_*]
set_output_delay {*}$main -min 0 [get_ports col_*]

# ring pins
set_input_delay {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_input_delay {*}$ring -max 400 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# slice_id is tied in cr_top and never changes. It feeds logic of both
# clocks, so it is bounded like an asynchronous input, with no hold check.
set_max_delay 909 -from [get_ports slice_id]
set_false_path -hold -from [get_ports slice_id]

# scan pins, chain 11 on ring_clk
set_input_delay {*}$main -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$main -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$main -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# Every path between clk and ring_clk ends in a synchronizer or in a word
# held stable by a handshake. Bound it to one main clock period and drop
# its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
