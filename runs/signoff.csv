name,figure,value
scu,bench_cycles,64983
scu,bench_idle_end_ns,3069.3
scu,bench_idle_start_ns,636.1
scu,bench_load_end_ns,54173
scu,bench_load_start_ns,15974.4
scu,bench_pair_interval_cycles,32
scu,bench_r16_boundary_cycles,-19
scu,bench_r17_pending_completions,182
scu,bench_tile_period_cycles,14652.3
scu,cell_area_um2,9129.12
scu,core_area_um2,34794.2
scu,die_area_um2,35831.8
scu,excepted_endpoints,864
scu,exceptions,18
scu,hold_slack_ns,0.012523
scu,max_delays_ns,13.369
scu,period_ns,0.869
scu,power_mw,88.7105
scu,setup_slack_ns,0.026881
scu,synth_cells,54243
scu,timed_endpoints,48284
scu,wire_length_um,415107
scu_relu,bench_cycles,64983
scu_relu,bench_idle_end_ns,3069.3
scu_relu,bench_idle_start_ns,636.1
scu_relu,bench_load_end_ns,54173
scu_relu,bench_load_start_ns,15974.4
scu_relu,bench_pair_interval_cycles,32
scu_relu,bench_r16_boundary_cycles,-19
scu_relu,bench_r17_pending_completions,182
scu_relu,bench_tile_period_cycles,14652.3
scu_relu,cell_area_um2,9129.12
scu_relu,core_area_um2,34794.2
scu_relu,die_area_um2,35831.8
scu_relu,excepted_endpoints,868
scu_relu,exceptions,18
scu_relu,hold_slack_ns,0.012523
scu_relu,max_delays_ns,13.369
scu_relu,period_ns,0.869
scu_relu,power_mw,88.7124
scu_relu,setup_slack_ns,0.026881
scu_relu,synth_cells,54601
scu_relu,timed_endpoints,48290
scu_relu,wire_length_um,416208
