name,figure,value
core,bench_ipc,1.694
core,bench_load_hit_cycles,4
core,cell_area_um2,2.48947e+06
core,core_area_um2,5.27032e+06
core,die_area_um2,5.39797e+06
core,excepted_endpoints,12940
core,exceptions,16
core,hold_slack_ns,0.051272
core,max_delays_ns,7.8125
core,period_ns,7.8125
core,power_mw,96.8942
core,setup_slack_ns,0.104024
core,synth_cells,147920
core,timed_endpoints,72188
core,wire_length_um,1.44269e+07
