# cr_slice constraints, func mode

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

# The macro has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Functional mode: MBIST off.
set_case_analysis 0 [get_ports mbist_mode]

# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n slice_id mbist_mode scan_en scan_mode scan_in* bc_* ring_in_*}]
set_load 4 [get_ports col_*]
set_load 10 [get_ports {ring_out_* scan_out*}]

# find the mean clock arrivals
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Port budgets in ps, counted from each clock's mean arrival at the
# slice's registers. One set holds for all four placements, because every
# slice sees the same neighbours: its under-slice registers just below the
# south edge, the column buffers just above the north edge, and the next
# slice or ring register in cr_top.
#
#   bc_*, rst_n in          max 200 on clk, min 40 (bc_*) and 0 (rst_n)
#     top: under-slice register 68 + buffer and wire 50 + skew 45 = 163
#     slice: 909 - 27 - 200 = 682 through the lane and hit logic that sits
#     beside the input register
#     min: the top clocks each stage-2 register 10 to 40 ps after the slice
#     registers that it launches into, and its clock to output is 38 at FF
#     (40 x 0.95 for SDFHx1): 10 + 38, less 5 for half the port registers'
#     spread and 3 kept, so the hop's hold is closed in the top's stage-2 rows
#   col_* out               max 420, min 0 on clk
#     top: wire and strip buffer 55 + skew 45 + top output delay 320 = 420
#     slice: 909 - 27 - 420 = 462 from the column output register
#   ring_in_*, ring_out_*   max 2500, min 0 on ring_clk
#     in: previous node 2000 + top wiring 500, out: top wiring 500 + next node 2000
#     node to node: 2000 + 500 + 2000 + 27 = 4527 of 5000
#   ring_rst_n in           max 400, min 0 on ring_clk
#     top: ring reset register to pin 400, slice: 909 - 400 = 509 into the
#     clk synchronizer, whose crossing bound counts the input delay
#   scan_in, scan_out       max 5000, min 0 in shift mode
#     top: port budget 4000 + wiring 1000, slice: 10000 - 27 - 5000 = 4973
#
# Times are for SS with the 5% late derate: 68 = 65 x 1.05 for the clock to
# output of DFFHQNx1, 45 for a BUFx2 into 4 fF. The skew term of 45 is 5% of
# 909, the spread that sign-off allows for registers on port paths. Every
# other -min is 0, so the slice closes those holds at FF on its own.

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

# Scan pins are only used in shift mode. Here they keep the shift budget
# scaled to the 909 ps period (5000 of 10000 becomes 455), since the scan
# flops' SI checks stay active with scan_en at 0. Chain 11 is on ring_clk.
set_input_delay {*}$main -max 455 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$main -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$main -max 455 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$ring -max 455 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 455 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# slice_id is tied in cr_top and never changes. It feeds logic of both
# clocks, so it is bounded like an asynchronous input, with no hold check.
set_max_delay 909 -from [get_ports slice_id]
set_false_path -hold -from [get_ports slice_id]

# Every path between clk and ring_clk ends in a synchronizer or in a word
# held stable by a handshake. Bound it to one main clock period and drop
# its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
