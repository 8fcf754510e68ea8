# Slack at the partitions' pins, one corner a session as sign-off times it, for the routed ECO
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

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/qle_top.func.sdc
source $::env(REPO_DIR)/flow/qle_top/layer_rc.tcl
define_process_corner -ext_model_index 0 X
source $::env(TIMER_TCL)
extract_for_timer $platform/rcx_patterns.rules

# worst_slack DELAY ARGS: worst slack in ps of the paths that ARGS select, or a large number if none
proc worst_slack {delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst 1e6
    foreach path $paths {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

# Delay of one chain buffer at this corner, the mean over all chains
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_delay_* $name]} {
        lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 17.0}]

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getName]
    }
}

set report [open $::env(ECO_SLACK) a]
foreach name $partitions {
    set pins [get_pins $name/*]
    puts $report [format "%s %s %.2f %.2f %.2f %.2f %.2f" $corner $name \
        [worst_slack max -to $pins] [worst_slack max -from [get_cells $name]] \
        [worst_slack min -to $pins] [worst_slack min -from [get_cells $name]] $step]
}

# Paths from one partition into another, which see the moves of both
foreach source $partitions {
    foreach sink $partitions {
        if {$source eq $sink} continue
        set pins [get_pins $sink/*]
        set setup [worst_slack max -from [get_cells $source] -to $pins]
        set hold [worst_slack min -from [get_cells $source] -to $pins]
        if {$setup < 1e6 || $hold < 1e6} {
            puts $report [format "pair %s %s %s %.2f %.2f" $corner $source $sink $setup $hold]
        }
    }
}
close $report
