name,figure,value
scu,bench_cycles,64985
scu,bench_idle_end_ns,3070.2
scu,bench_idle_start_ns,637
scu,bench_load_end_ns,54173.9
scu,bench_load_start_ns,15975.3
scu,bench_pair_interval_cycles,32
scu,bench_r16_boundary_cycles,-19
scu,bench_r17_pending_completions,182
scu,bench_tile_period_cycles,14652.3
scu,cell_area_um2,8120.68
scu,core_area_um2,30382.4
scu,die_area_um2,31352.8
scu,excepted_endpoints,868
scu,exceptions,18
scu,hold_slack_ns,0.014001
scu,max_delays_ns,13.369
scu,period_ns,0.869
scu,power_mw,82.7231
scu,setup_slack_ns,0.034883
scu,standard_cell_power_mw,13.7982
scu,synth_cells,48422
scu,timed_endpoints,45092
scu,wire_length_um,396183
