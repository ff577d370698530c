name,figure,value
chest,bench_window_cycles,903
chest,bench_window_latency,1248
chest,cell_area_um2,26273.1
chest,core_area_um2,75391.7
chest,die_area_um2,75694.7
chest,excepted_endpoints,1270
chest,exceptions,26
chest,hold_slack_ns,-0.008855
chest,max_delays_ns,5.941
chest,period_ns,0.941
chest,power_mw,106.631
chest,setup_slack_ns,-0.082832
chest,synth_cells,151130
chest,timed_endpoints,99818
chest,wire_length_um,1.49738e+06
