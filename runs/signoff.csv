name,figure,value
cr_slice,bench_drain_bytes_per_cycle,64
cr_slice,bench_mbist_cycles,5382
cr_slice,cell_area_um2,3069.86
cr_slice,core_area_um2,10548.9
cr_slice,die_area_um2,11455
cr_slice,excepted_endpoints,342
cr_slice,exceptions,27
cr_slice,hold_slack_ns,0.000112
cr_slice,max_delays_ns,0.909
cr_slice,period_ns,0.909
cr_slice,power_mw,64.5419
cr_slice,setup_slack_ns,-0.004891
cr_slice,synth_cells,24686
cr_slice,timed_endpoints,13174
cr_slice,wire_length_um,228162
