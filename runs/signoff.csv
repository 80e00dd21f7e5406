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
scu,cell_area_um2,8096.94
scu,core_area_um2,30382.4
scu,die_area_um2,31352.8
scu,excepted_endpoints,854
scu,exceptions,20
scu,hold_slack_ns,0.011028
scu,max_delays_ns,13.369
scu,period_ns,0.869
scu,power_mw,82.6559
scu,setup_slack_ns,0.02664
scu,standard_cell_power_mw,13.7889
scu,synth_cells,48206
scu,timed_endpoints,45184
scu,wire_length_um,390648
scu_acc192,bench_cycles,64985
scu_acc192,bench_idle_end_ns,3070.2
scu_acc192,bench_idle_start_ns,637
scu_acc192,bench_load_end_ns,54173.9
scu_acc192,bench_load_start_ns,15975.3
scu_acc192,bench_pair_interval_cycles,32
scu_acc192,bench_r16_boundary_cycles,-19
scu_acc192,bench_r17_pending_completions,182
scu_acc192,bench_tile_period_cycles,14652.3
scu_acc192,cell_area_um2,8173.13
scu_acc192,core_area_um2,28329.5
scu_acc192,die_area_um2,29262.6
scu_acc192,excepted_endpoints,854
scu_acc192,exceptions,20
scu_acc192,hold_slack_ns,0.011673
scu_acc192,max_delays_ns,13.369
scu_acc192,period_ns,0.869
scu_acc192,power_mw,88.5456
scu_acc192,setup_slack_ns,0.017867
scu_acc192,standard_cell_power_mw,14.4353
scu_acc192,synth_cells,48720
scu_acc192,timed_endpoints,45224
scu_acc192,wire_length_um,397913
