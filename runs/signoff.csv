name,figure,value
qle_lane-base,bench_cycles,31115
qle_lane-base,bench_lane_bytes_per_ns,22.57
qle_lane-base,bench_update_latency_cycles,17
qle_lane-base,cell_area_um2,10101.1
qle_lane-base,core_area_um2,25462.5
qle_lane-base,die_area_um2,26894.9
qle_lane-base,excepted_endpoints,0
qle_lane-base,exceptions,2
qle_lane-base,hold_slack_ns,0.008015
qle_lane-base,period_ns,0.709
qle_lane-base,power_mw,111.13
qle_lane-base,setup_slack_ns,0.015973
qle_lane-base,synth_cells,63884
qle_lane-base,timed_endpoints,37710
qle_lane-base,wire_length_um,553792
qle_lane-final,bench_cycles,31035
qle_lane-final,bench_lane_bytes_per_ns,22.57
qle_lane-final,bench_update_latency_cycles,17
qle_lane-final,cell_area_um2,10504.7
qle_lane-final,core_area_um2,25462.5
qle_lane-final,die_area_um2,26894.9
qle_lane-final,excepted_endpoints,0
qle_lane-final,exceptions,2
qle_lane-final,hold_slack_ns,0.011236
qle_lane-final,period_ns,0.709
qle_lane-final,power_mw,111.266
qle_lane-final,setup_slack_ns,0.008953
qle_lane-final,synth_cells,67666
qle_lane-final,timed_endpoints,38144
qle_lane-final,wire_length_um,561078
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
qle_stats-final,bench_cycles,31035
qle_stats-final,bench_lane_bytes_per_ns,22.57
qle_stats-final,bench_update_latency_cycles,17
qle_stats-final,cell_area_um2,9052.65
qle_stats-final,core_area_um2,20715.3
qle_stats-final,die_area_um2,22741.3
qle_stats-final,excepted_endpoints,0
qle_stats-final,exceptions,2
qle_stats-final,hold_slack_ns,0.008214
qle_stats-final,period_ns,0.709
qle_stats-final,power_mw,160.284
qle_stats-final,setup_slack_ns,0.029293
qle_stats-final,synth_cells,41317
qle_stats-final,timed_endpoints,63076
qle_stats-final,wire_length_um,397512
qle_top-base,bench_cycles,31115
qle_top-base,bench_lane_bytes_per_ns,22.57
qle_top-base,bench_update_latency_cycles,17
qle_top-base,cell_area_um2,2409.48
qle_top-base,core_area_um2,163809
qle_top-base,die_area_um2,165649
qle_top-base,excepted_endpoints,0
qle_top-base,exceptions,2
qle_top-base,hold_slack_ns,0.012387
qle_top-base,period_ns,0.709
qle_top-base,power_mw,606.418
qle_top-base,setup_slack_ns,0.005955
qle_top-base,synth_cells,9847
qle_top-base,timed_endpoints,13540
qle_top-base,wire_length_um,430166
qle_top-final,bench_cycles,31035
qle_top-final,bench_lane_bytes_per_ns,22.57
qle_top-final,bench_update_latency_cycles,17
qle_top-final,cell_area_um2,2409.48
qle_top-final,core_area_um2,163809
qle_top-final,die_area_um2,165649
qle_top-final,excepted_endpoints,0
qle_top-final,exceptions,2
qle_top-final,hold_slack_ns,0.01178
qle_top-final,period_ns,0.709
qle_top-final,power_mw,606.963
qle_top-final,setup_slack_ns,0.005955
qle_top-final,synth_cells,9847
qle_top-final,timed_endpoints,13540
qle_top-final,wire_length_um,430166
