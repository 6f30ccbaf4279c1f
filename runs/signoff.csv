name,figure,value
rte_channel-base,bench_latency_cycles,36
rte_channel-base,bench_latency_spread_cycles,0
rte_channel-base,bench_samples_per_cycle,1
rte_channel-base,cell_area_um2,4491
rte_channel-base,core_area_um2,8330.9
rte_channel-base,die_area_um2,8748.93
rte_channel-base,excepted_endpoints,0
rte_channel-base,exceptions,1
rte_channel-base,hold_slack_ns,0.007765
rte_channel-base,period_ns,0.941
rte_channel-base,power_mw,13.1646
rte_channel-base,setup_slack_ns,0.025345
rte_channel-base,synth_cells,28671
rte_channel-base,timed_endpoints,18522
rte_channel-base,wire_length_um,129266
rte_channel-drop,bench_latency_cycles,36
rte_channel-drop,bench_latency_spread_cycles,0
rte_channel-drop,bench_samples_per_cycle,1
rte_channel-drop,cell_area_um2,4667.38
rte_channel-drop,core_area_um2,8330.9
rte_channel-drop,die_area_um2,8748.93
rte_channel-drop,excepted_endpoints,0
rte_channel-drop,exceptions,1
rte_channel-drop,hold_slack_ns,0.007648
rte_channel-drop,period_ns,0.941
rte_channel-drop,power_mw,13.0948
rte_channel-drop,setup_slack_ns,0.027024
rte_channel-drop,synth_cells,29727
rte_channel-drop,timed_endpoints,19022
rte_channel-drop,wire_length_um,134455
rte_core-base,bench_latency_cycles,36
rte_core-base,bench_latency_spread_cycles,0
rte_core-base,bench_samples_per_cycle,1
rte_core-base,cell_area_um2,603.627
rte_core-base,core_area_um2,52582.2
rte_core-base,die_area_um2,54626.4
rte_core-base,excepted_endpoints,328
rte_core-base,exceptions,11
rte_core-base,hold_slack_ns,0.009642
rte_core-base,max_delays_ns,0.941
rte_core-base,period_ns,0.941
rte_core-base,power_mw,79.0147
rte_core-base,setup_slack_ns,0.124178
rte_core-base,synth_cells,2066
rte_core-base,timed_endpoints,6935
rte_core-base,wire_length_um,88329.8
rte_core-drop,bench_latency_cycles,36
rte_core-drop,bench_latency_spread_cycles,0
rte_core-drop,bench_samples_per_cycle,1
rte_core-drop,cell_area_um2,604.049
rte_core-drop,core_area_um2,52582.2
rte_core-drop,die_area_um2,54626.4
rte_core-drop,excepted_endpoints,328
rte_core-drop,exceptions,11
rte_core-drop,hold_slack_ns,0.008937
rte_core-drop,max_delays_ns,0.941
rte_core-drop,period_ns,0.941
rte_core-drop,power_mw,78.681
rte_core-drop,setup_slack_ns,0.053779
rte_core-drop,synth_cells,2066
rte_core-drop,timed_endpoints,7031
rte_core-drop,wire_length_um,89017.9
rte_scene-base,bench_latency_cycles,36
rte_scene-base,bench_latency_spread_cycles,0
rte_scene-base,bench_samples_per_cycle,1
rte_scene-base,cell_area_um2,2957.9
rte_scene-base,core_area_um2,9305.01
rte_scene-base,die_area_um2,9962.75
rte_scene-base,excepted_endpoints,0
rte_scene-base,exceptions,1
rte_scene-base,hold_slack_ns,0.003635
rte_scene-base,period_ns,0.941
rte_scene-base,power_mw,23.3275
rte_scene-base,setup_slack_ns,0.001992
rte_scene-base,synth_cells,13117
rte_scene-base,timed_endpoints,21548
rte_scene-base,wire_length_um,144386
rte_scene-drop,bench_latency_cycles,36
rte_scene-drop,bench_latency_spread_cycles,0
rte_scene-drop,bench_samples_per_cycle,1
rte_scene-drop,cell_area_um2,2957.9
rte_scene-drop,core_area_um2,9305.01
rte_scene-drop,die_area_um2,9962.75
rte_scene-drop,excepted_endpoints,0
rte_scene-drop,exceptions,1
rte_scene-drop,hold_slack_ns,0.003635
rte_scene-drop,period_ns,0.941
rte_scene-drop,power_mw,23.3078
rte_scene-drop,setup_slack_ns,0.001992
rte_scene-drop,synth_cells,13117
rte_scene-drop,timed_endpoints,21548
rte_scene-drop,wire_length_um,144386
