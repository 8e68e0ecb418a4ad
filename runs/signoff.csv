name,figure,value
core,bench_ipc,1.694
core,bench_load_hit_cycles,4
core,cell_area_um2,2.47463e+06
core,core_area_um2,5.27032e+06
core,die_area_um2,5.39797e+06
core,excepted_endpoints,12928
core,exceptions,16
core,hold_slack_ns,0.067091
core,max_delays_ns,7.8125
core,period_ns,7.8125
core,power_mw,99.1857
core,setup_slack_ns,0.047415
core,synth_cells,148295
core,timed_endpoints,72154
core,wire_length_um,1.44195e+07
