name,figure,value
rte_channel-base,bench_latency_cycles,36
rte_channel-base,bench_latency_spread_cycles,0
rte_channel-base,bench_samples_per_cycle,1
rte_channel-base,cell_area_um2,4421.39
rte_channel-base,core_area_um2,8330.9
rte_channel-base,die_area_um2,8748.93
rte_channel-base,excepted_endpoints,0
rte_channel-base,exceptions,1
rte_channel-base,hold_slack_ns,0.007264
rte_channel-base,period_ns,0.941
rte_channel-base,power_mw,13.1552
rte_channel-base,setup_slack_ns,0.022446
rte_channel-base,synth_cells,28671
rte_channel-base,timed_endpoints,18522
rte_channel-base,wire_length_um,128771
rte_core-base,bench_latency_cycles,36
rte_core-base,bench_latency_spread_cycles,0
rte_core-base,bench_samples_per_cycle,1
rte_core-base,cell_area_um2,571.74
rte_core-base,core_area_um2,52582.2
rte_core-base,die_area_um2,54626.4
rte_core-base,excepted_endpoints,328
rte_core-base,exceptions,11
rte_core-base,hold_slack_ns,0.010189
rte_core-base,max_delays_ns,0.941
rte_core-base,period_ns,0.941
rte_core-base,power_mw,78.9869
rte_core-base,setup_slack_ns,0.143689
rte_core-base,synth_cells,2066
rte_core-base,timed_endpoints,6935
rte_core-base,wire_length_um,88017.5
rte_scene-base,bench_latency_cycles,36
rte_scene-base,bench_latency_spread_cycles,0
rte_scene-base,bench_samples_per_cycle,1
rte_scene-base,cell_area_um2,2909.44
rte_scene-base,core_area_um2,9305.01
rte_scene-base,die_area_um2,9962.75
rte_scene-base,excepted_endpoints,0
rte_scene-base,exceptions,1
rte_scene-base,hold_slack_ns,0.001077
rte_scene-base,period_ns,0.941
rte_scene-base,power_mw,23.3744
rte_scene-base,setup_slack_ns,0.008584
rte_scene-base,synth_cells,13117
rte_scene-base,timed_endpoints,21548
rte_scene-base,wire_length_um,144313
