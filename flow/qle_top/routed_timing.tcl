# Routed top timing in one mode at one corner, with extracted parasitics and the partitions' views of
# that corner, one corner a session as the views were written
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set flavour [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(VIEW_DIR)/qle_lane_$corner.lib
read_liberty $::env(VIEW_DIR)/qle_stats_$corner.lib

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/qle_top.$::env(TIMING_MODE).sdc
source $::env(REPO_DIR)/flow/qle_top/layer_rc.tcl
define_process_corner -ext_model_index 0 X
source $::env(TIMER_TCL)
extract_for_timer $platform/rcx_patterns.rules

puts "mode $::env(TIMING_MODE), corner $corner"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_skew -hold
report_clock_latency -clock clk
foreach clock {clk axi_clk} {
    puts [format "mean clock arrival %s %.1f" $clock [register_arrival $clock]]
}
foreach partition {u_lane0 u_lane1 u_lane2 u_lane3 u_stats} {
    report_arrival $partition/clk
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
