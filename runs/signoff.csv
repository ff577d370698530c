name,figure,value
chest,bench_window_cycles,903
chest,bench_window_latency,1248
chest,cell_area_um2,25382.8
chest,core_area_um2,76313.9
chest,die_area_um2,76618.5
chest,excepted_endpoints,1278
chest,exceptions,26
chest,hold_slack_ns,0.0022
chest,max_delays_ns,5.941
chest,period_ns,0.941
chest,power_mw,98.5309
chest,setup_slack_ns,0.01169
chest,synth_cells,151106
chest,timed_endpoints,99156
chest,wire_length_um,1.41088e+06
