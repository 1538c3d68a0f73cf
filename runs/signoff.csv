name,figure,value
cr_slice,bench_drain_bytes_per_cycle,64
cr_slice,bench_mbist_cycles,5382
cr_slice,cell_area_um2,2967.85
cr_slice,core_area_um2,10576.7
cr_slice,die_area_um2,11483.9
cr_slice,excepted_endpoints,342
cr_slice,exceptions,27
cr_slice,hold_slack_ns,0.010221
cr_slice,max_delays_ns,0.909
cr_slice,period_ns,0.909
cr_slice,power_mw,64.0141
cr_slice,setup_slack_ns,0.011204
cr_slice,synth_cells,24765
cr_slice,timed_endpoints,13174
cr_slice,wire_length_um,233349
cr_top,bench_drain_bytes_per_cycle,64
cr_top,bench_mbist_cycles,5382
cr_top,cell_area_um2,5867.59
cr_top,core_area_um2,87941
cr_top,die_area_um2,88278.9
cr_top,excepted_endpoints,358
cr_top,exceptions,26
cr_top,hold_slack_ns,-0.002505
cr_top,max_delays_ns,0.909
cr_top,period_ns,0.909
cr_top,power_mw,338.406
cr_top,setup_slack_ns,5.6e-05
cr_top,synth_cells,32703
cr_top,timed_endpoints,45982
cr_top,wire_length_um,513014
