# Routed timing of one mode at one corner, with extracted parasitics and the sign-off constraints
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(TIMING_CORNER)
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${flavour}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$::env(LEVEL) eq "qle_lane"} {
    read_liberty $lib_dir/fakeram_256x64.lib
}

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/$::env(LEVEL).$::env(TIMING_MODE).sdc
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
source $::env(TIMER_TCL)
extract_for_timer $platform/rcx_patterns.rules

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_skew -hold
report_clock_latency -clock clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
