name,figure,value
chest,bench_window_cycles,903
chest,bench_window_latency,1248
chest,cell_area_um2,26394.4
chest,core_area_um2,76313.9
chest,die_area_um2,76618.5
chest,excepted_endpoints,1276
chest,exceptions,26
chest,hold_slack_ns,-0.004551
chest,max_delays_ns,5.941
chest,period_ns,0.941
chest,power_mw,106.072
chest,setup_slack_ns,0.015267
chest,synth_cells,150959
chest,timed_endpoints,99632
chest,wire_length_um,1.40376e+06
