# Slack of every endpoint that the lanes' ingress ports reach, in the flat view of the top or in the lane
# alone, in one mode at one corner. ingress_window.py compares the two to derive the window in which the
# top delivers the ingress signals to a lane.
#
# WINDOW_SIDE = flat: the top with every partition (flat_load.tcl), paths from the top's ing<k>_* ports.
# WINDOW_SIDE = lane: the lane's netlist and parasitics from the same flat folder, under the lane's own
# constraints, paths from its ing_* ports.
# Output lines: "window SIDE CHECK LANE GROUP ENDPOINT SLACK", slack in ps, endpoint named inside the lane.
set side $::env(WINDOW_SIDE)
if {$side eq "flat"} {
    source [file join [file dirname [info script]] flat_load.tcl]
    set lanes {0 1 2 3}
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set flat_dir $::env(FLAT_DIR)
    set mode $::env(TIMING_MODE)
    set corner $::env(TIMING_CORNER)
    set_thread_count $::env(THREADS)
    set flavour [dict get {slow SS fast FF} $corner]
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${flavour}_nldm_2*.lib*]] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $flat_dir/qle_lane.v
    link_design qle_lane
    set ::clock_tree_built 1
    read_sdc $::env(REPO_DIR)/constraints/qle_lane.$mode.sdc
    read_spef $flat_dir/qle_lane.spef
    set lanes {alone}
}
puts "window $side mode $mode corner $corner"

# Ports by group: a lane's ingress constraints may give each group its own window.
set groups {valid ing_valid first ing_first dir ing_dir conn ing_conn[*] bytes ing_bytes[*] data ing_data[*]}
foreach lane $lanes {
    foreach {group pattern} $groups {
        if {$lane eq "alone"} {
            set from [get_ports $pattern]
            set prefix ""
        } else {
            set from [get_ports [string map [list ing_ ing${lane}_] $pattern]]
            set prefix "u_lane$lane/"
        }
        if {[llength $from] == 0} {
            puts "window error: no ports $pattern for lane $lane"
            exit 1
        }
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $from -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                puts "window error: no $check paths from $pattern of lane $lane"
                exit 1
            }
            foreach end $ends {
                set endpoint [get_full_name [get_property $end endpoint]]
                if {$prefix ne ""} {
                    if {![string match $prefix* $endpoint]} continue
                    set endpoint [string range $endpoint [string length $prefix] end]
                }
                puts [format "window %s %s %s %s %s %.2f" $side $check $lane $group $endpoint \
                    [get_property $end slack]]
            }
        }
    }
}
puts "window end"
