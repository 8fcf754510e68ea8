name,figure,value
qle_lane-base,bench_cycles,31115
qle_lane-base,bench_lane_bytes_per_ns,22.57
qle_lane-base,bench_update_latency_cycles,17
qle_lane-base,cell_area_um2,10139.6
qle_lane-base,core_area_um2,25462.5
qle_lane-base,die_area_um2,26894.9
qle_lane-base,excepted_endpoints,0
qle_lane-base,exceptions,2
qle_lane-base,hold_slack_ns,0.011842
qle_lane-base,period_ns,0.709
qle_lane-base,power_mw,110.672
qle_lane-base,setup_slack_ns,0.011532
qle_lane-base,synth_cells,64296
qle_lane-base,timed_endpoints,37710
qle_lane-base,wire_length_um,554656
qle_stats-base,bench_cycles,31115
qle_stats-base,bench_lane_bytes_per_ns,22.57
qle_stats-base,bench_update_latency_cycles,17
qle_stats-base,cell_area_um2,9052.65
qle_stats-base,core_area_um2,20715.3
qle_stats-base,die_area_um2,22741.3
qle_stats-base,excepted_endpoints,0
qle_stats-base,exceptions,2
qle_stats-base,hold_slack_ns,0.008214
qle_stats-base,period_ns,0.709
qle_stats-base,power_mw,160.282
qle_stats-base,setup_slack_ns,0.029293
qle_stats-base,synth_cells,41317
qle_stats-base,timed_endpoints,63076
qle_stats-base,wire_length_um,397512
qle_top-base,bench_cycles,31115
qle_top-base,bench_lane_bytes_per_ns,22.57
qle_top-base,bench_update_latency_cycles,17
qle_top-base,cell_area_um2,2413.03
qle_top-base,core_area_um2,163809
qle_top-base,die_area_um2,165649
qle_top-base,excepted_endpoints,0
qle_top-base,exceptions,2
qle_top-base,hold_slack_ns,0.00906
qle_top-base,period_ns,0.709
qle_top-base,power_mw,604.48
qle_top-base,setup_slack_ns,0.008094
qle_top-base,synth_cells,9893
qle_top-base,timed_endpoints,13540
qle_top-base,wire_length_um,431170
