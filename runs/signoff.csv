name,figure,value
core,bench_ipc,1.694
core,bench_load_hit_cycles,4
core,cell_area_um2,2.45921e+06
core,core_area_um2,5.27032e+06
core,die_area_um2,5.39797e+06
core,excepted_endpoints,13094
core,exceptions,16
core,hold_slack_ns,0.051272
core,max_delays_ns,7.8125
core,period_ns,7.8125
core,power_mw,96.4926
core,setup_slack_ns,0.104024
core,synth_cells,150596
core,timed_endpoints,72530
core,wire_length_um,1.37993e+07
core-eco,bench_ipc,1.694
core-eco,bench_load_hit_cycles,4
core-eco,cell_area_um2,2.45385e+06
core-eco,core_area_um2,5.27032e+06
core-eco,die_area_um2,5.39797e+06
core-eco,excepted_endpoints,12940
core-eco,exceptions,16
core-eco,hold_slack_ns,0.05127
core-eco,max_delays_ns,7.8125
core-eco,period_ns,7.8125
core-eco,power_mw,97.2042
core-eco,setup_slack_ns,0.103561
core-eco,synth_cells,147525
core-eco,timed_endpoints,72190
core-eco,wire_length_um,1.44974e+07
