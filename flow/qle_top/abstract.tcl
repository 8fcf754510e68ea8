# Views of the routed top for the chip, one corner a session as the partitions' views were written
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(BLOCK_VIEW_DIR)/qle_lane_$corner.lib
read_liberty $::env(BLOCK_VIEW_DIR)/qle_stats_$corner.lib

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(REPO_DIR)/flow/qle_top/layer_rc.tcl
define_process_corner -ext_model_index 0 X
source $::env(TIMER_TCL)
extract_for_timer $platform/rcx_patterns.rules

# The model takes the source latency into its arcs, so leave it out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qle_top_$corner $::env(VIEW_DIR)/qle_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qle_top.lef
}
