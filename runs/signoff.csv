name,figure,value
scu,bench_cycles,64979
scu,bench_idle_end_ns,3330.7
scu,bench_idle_start_ns,690.3
scu,bench_load_end_ns,58786.1
scu,bench_load_start_ns,17334.7
scu,bench_pair_interval_cycles,32
scu,bench_r16_boundary_cycles,-19
scu,bench_r17_pending_completions,168
scu,bench_tile_period_cycles,14652.3
scu,cell_area_um2,9294.06
scu,core_area_um2,34794.2
scu,die_area_um2,35831.8
scu,excepted_endpoints,864
scu,exceptions,18
scu,hold_slack_ns,0.011293
scu,max_delays_ns,13.443
scu,period_ns,0.943
scu,power_mw,84.9958
scu,setup_slack_ns,0.029076
scu,synth_cells,54981
scu,timed_endpoints,48156
scu,wire_length_um,397504
