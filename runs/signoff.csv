name,figure,value
qle_stats,bench_cycles,34355
qle_stats,bench_lane_bytes_per_ns,22.57
qle_stats,bench_update_latency_cycles,17
qle_stats,cell_area_um2,9062.37
qle_stats,core_area_um2,20715.3
qle_stats,die_area_um2,22741.3
qle_stats,excepted_endpoints,0
qle_stats,exceptions,2
qle_stats,hold_slack_ns,0.0082
qle_stats,period_ns,0.709
qle_stats,power_mw,160.413
qle_stats,setup_slack_ns,0.028435
qle_stats,synth_cells,41317
qle_stats,timed_endpoints,63076
qle_stats,wire_length_um,399039
