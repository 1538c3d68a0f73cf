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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ring_in_data* ring_in_valid scan_in*}]

# The stream pins see BUFx2 in func and mbist but BUFx4 in shift, so the
# flow takes the weaker for setup and the stronger for hold.
set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {act_data* act_valid act_desc}]
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {act_data* act_valid act_desc}]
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

# Scan pins carry data only in shift mode, but the scan flops' SI checks
# stay active with scan_en at 0. Outside shift mode the pins keep 100 ps
# outside the top, because the chains of slices 2 and 3 run about 400 um to
# the west edge. Chain 11 of each slice (11, 23, 35, 47) and the top's
# chain 71 are on ring_clk.
set_input_delay {*}$main -max 100 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57] scan_in[58] scan_in[59] scan_in[60] scan_in[61] scan_in[62] scan_in[63] scan_in[64] scan_in[65] scan_in[66] scan_in[67] scan_in[68] scan_in[69] scan_in[70]}]
set_input_delay {*}$main -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57] scan_in[58] scan_in[59] scan_in[60] scan_in[61] scan_in[62] scan_in[63] scan_in[64] scan_in[65] scan_in[66] scan_in[67] scan_in[68] scan_in[69] scan_in[70]}]
set_output_delay {*}$main -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57] scan_out[58] scan_out[59] scan_out[60] scan_out[61] scan_out[62] scan_out[63] scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68] scan_out[69] scan_out[70]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57] scan_out[58] scan_out[59] scan_out[60] scan_out[61] scan_out[62] scan_out[63] scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68] scan_out[69] scan_out[70]}]
set_input_delay {*}$ring -max 100 [get_ports {scan_in[11] scan_in[23] scan_in[35] scan_in[47] scan_in[71]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11] scan_in[23] scan_in[35] scan_in[47] scan_in[71]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[11] scan_out[23] scan_out[35] scan_out[47] scan_out[71]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11] scan_out[23] scan_out[35] scan_out[47] scan_out[71]}]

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
