# Placed timing at the slow corner, with the sign-off constraints
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
foreach view [glob -nocomplain $::env(REPO_DIR)/build/*/abstract/*_slow.lib] {
    read_liberty $view
}

read_db $::env(PLACED_DB)
read_sdc $::env(REPO_DIR)/constraints/$::env(LEVEL).func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# Failing endpoints by register group
# One path to each failing endpoint, grouped by start and end register with bit indices taken out.
proc register_group {pin} {
    regsub -all {\[\d+\]} [get_full_name $pin] {[*]} name
    regsub {(\$_[A-Z_]+_)?/[A-Za-z_]+(\[\*\])?$} $name {} name
    return $name
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -slack_max 0] {
    set key [list [register_group [get_property $path startpoint]] [register_group [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
        dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
    } else {
        dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [concat $value $key]
}
puts "\nFailing endpoints by group: worst slack, endpoints, start, end"
foreach row [lsort -real -index 0 $rows] {
    puts [format "%9.1f %6d  %s -> %s" {*}$row]
}
