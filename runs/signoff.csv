name,figure,value
chest,bench_window_cycles,903
chest,bench_window_latency,1248
chest,cell_area_um2,26152.9
chest,core_area_um2,76313.9
chest,die_area_um2,76618.5
chest,excepted_endpoints,1280
chest,exceptions,26
chest,hold_slack_ns,-0.049975
chest,max_delays_ns,5.941
chest,period_ns,0.941
chest,power_mw,106.151
chest,setup_slack_ns,-0.102101
chest,synth_cells,151065
chest,timed_endpoints,99848
chest,wire_length_um,1.46467e+06
