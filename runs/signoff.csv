name,figure,value
qle_lane,bench_cycles,31115
qle_lane,bench_lane_bytes_per_ns,22.57
qle_lane,bench_update_latency_cycles,17
qle_lane,cell_area_um2,10139.6
qle_lane,core_area_um2,25462.5
qle_lane,die_area_um2,26894.9
qle_lane,excepted_endpoints,0
qle_lane,exceptions,2
qle_lane,hold_slack_ns,0.011842
qle_lane,period_ns,0.709
qle_lane,power_mw,110.672
qle_lane,setup_slack_ns,0.011532
qle_lane,synth_cells,64296
qle_lane,timed_endpoints,37710
qle_lane,wire_length_um,554656
qle_stats,bench_cycles,31115
qle_stats,bench_lane_bytes_per_ns,22.57
qle_stats,bench_update_latency_cycles,17
qle_stats,cell_area_um2,9052.65
qle_stats,core_area_um2,20715.3
qle_stats,die_area_um2,22741.3
qle_stats,excepted_endpoints,0
qle_stats,exceptions,2
qle_stats,hold_slack_ns,0.008214
qle_stats,period_ns,0.709
qle_stats,power_mw,160.282
qle_stats,setup_slack_ns,0.029293
qle_stats,synth_cells,41317
qle_stats,timed_endpoints,63076
qle_stats,wire_length_um,397512
qle_top,bench_cycles,31115
qle_top,bench_lane_bytes_per_ns,22.57
qle_top,bench_update_latency_cycles,17
qle_top,cell_area_um2,2277.98
qle_top,core_area_um2,163809
qle_top,die_area_um2,165649
qle_top,excepted_endpoints,0
qle_top,exceptions,2
qle_top,hold_slack_ns,0.003858
qle_top,period_ns,0.709
qle_top,power_mw,604.631
qle_top,setup_slack_ns,0.015474
qle_top,synth_cells,9857
qle_top,timed_endpoints,13540
qle_top,wire_length_um,433686
