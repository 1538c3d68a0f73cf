name,figure,value
cr_slice,bench_drain_bytes_per_cycle,64
cr_slice,bench_mbist_cycles,5382
cr_slice,cell_area_um2,2933.1
cr_slice,core_area_um2,10543.4
cr_slice,die_area_um2,11449.2
cr_slice,excepted_endpoints,342
cr_slice,exceptions,27
cr_slice,hold_slack_ns,0.010067
cr_slice,max_delays_ns,0.909
cr_slice,period_ns,0.909
cr_slice,power_mw,63.9279
cr_slice,setup_slack_ns,0.008014
cr_slice,synth_cells,24699
cr_slice,timed_endpoints,13174
cr_slice,wire_length_um,224501
cr_top,bench_drain_bytes_per_cycle,64
cr_top,bench_mbist_cycles,5382
cr_top,cell_area_um2,5875.49
cr_top,core_area_um2,87772.2
cr_top,die_area_um2,88109.9
cr_top,excepted_endpoints,358
cr_top,exceptions,26
cr_top,hold_slack_ns,0.011057
cr_top,max_delays_ns,0.909
cr_top,period_ns,0.909
cr_top,power_mw,335.244
cr_top,setup_slack_ns,0.006563
cr_top,synth_cells,32715
cr_top,timed_endpoints,45982
cr_top,wire_length_um,514927
