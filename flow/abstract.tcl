# Abstract views of a routed partition for the top
# Each session loads one corner, because with both loaded the fast view would take the slow
# clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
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
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
source $::env(TIMER_TCL)
extract_for_timer $platform/rcx_patterns.rules

# Insertion delay for the top's tree
set report [open $::env(CLOCK_REPORT) a]
puts $report [format "clk %s %.1f" $corner [register_arrival clk]]
close $report
report_clock_latency -clock clk

# The model takes the source latency into its arcs, so leave it out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$corner $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
}
