# Flat timing across the levels in one mode at one corner: parasitics, unconstrained endpoints, setup and
# hold at every endpoint, and the clock-gate enables that the statistics partition's inputs drive
source [file join [file dirname [info script]] flat_load.tcl]
set failures {}
set misses {}
puts "flat timing, mode $mode, corner $corner"

# Parasitics
# Nets without a load and the tie cells' constant nets need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
puts "flat unannotated nets [llength $unannotated] [lrange $unannotated 0 4]"
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] nets without parasitics"
}
foreach level $estimated {
    lappend failures "$level has estimated parasitics, not a routed layout"
}

# Endpoints without a constraint
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set names [regexp -all -inline -line {^\s+\S+} $text]
if {![regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained]} {
    set unconstrained [llength $names]
}
puts "flat unconstrained endpoints $unconstrained [lmap name [lrange $names 0 4] {string trim $name}]"
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}

# Setup and hold, with the failing endpoints by level
# Each failing endpoint is named with its slack for the rows of signoff/pending, up to a number past
# which no row could hold the check open.
set regions [concat [dict keys $partitions] top]
set named_limit 100
foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set endpoint_slack [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint]} {
            dict set endpoint_slack $endpoint $slack
        }
    }
    set violators [dict size $endpoint_slack]

    set count [dict create]
    set region_worst [dict create]
    foreach region $regions {
        dict set count $region 0
        dict set region_worst $region 0
    }
    dict for {endpoint slack} $endpoint_slack {
        set region [lindex [split $endpoint /] 0]
        if {$region ni $regions} {
            set region top
        }
        dict incr count $region
        if {$slack < [dict get $region_worst $region]} {
            dict set region_worst $region $slack
        }
    }
    set worst [sta::time_sta_ui $worst]
    puts [format "flat %s worst %.1f wns %.1f tns %.1f violators %d" $check $worst [expr {min($worst, 0.0)}] \
        [sta::time_sta_ui $total] $violators]
    foreach region $regions {
        if {[dict get $count $region]} {
            puts [format "flat %s %s violators %d worst %.1f" $check $region [dict get $count $region] [dict get $region_worst $region]]
        } else {
            puts "flat $check $region violators 0"
        }
    }

    foreach {endpoint slack} [lrange [lsort -stride 2 -index 1 -real $endpoint_slack] 0 [expr {2 * $named_limit - 1}]] {
        puts [format "MISS %s:%s:%s %.2fps >=0ps" $check $flavour $endpoint $slack]
    }
    if {$violators > $named_limit} {
        lappend failures "$check fails at $violators endpoints, more than the $named_limit that are named"
    }
    if {$violators} {
        lappend misses [format "%s %.1f ps at %d endpoints" $check $worst $violators]
    }
}

# Clock-gate enables driven from the statistics partition's inputs
# The partition's timing views hold no clock-gating check from an input pin, so sign-off of the top
# cannot see these nine. Each is timed here from the partition pin to the gate's enable, and one that is
# missing or has no constrained path fails the session. A negative one is a failing endpoint above.
set enables {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend enables "bank_req_val\[$bank\]" u_bank$bank.u_input_gate.u_cell
}
lappend enables reg_req_val u_link.u_request_gate.u_cell
set enable_faults {}
foreach {input gate} $enables {
    set pin [get_pins -quiet "u_stats/$input"]
    set enable [get_pins -quiet "u_stats/$gate/ENA"]
    if {$pin eq "" || $enable eq ""} {
        puts "flat enable $input u_stats/$gate/ENA missing"
        lappend enable_faults "$input missing"
        continue
    }
    set figures {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $pin -to $enable -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set figure untimed
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set figure [format %.2f $slack]
            }
        }
        lappend figures $figure
    }
    lassign $figures setup hold
    puts "flat enable $input [get_full_name $enable] setup $setup hold $hold"
    if {"untimed" in $figures} {
        lappend enable_faults "$input untimed"
    }
}
if {[llength $enable_faults]} {
    lappend failures "clock-gate enables from the statistics inputs: [join $enable_faults {, }]"
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# A session that fails on its named endpoints alone is a miss, which signoff/pending can hold open.
if {[llength $failures]} {
    puts "CHECK FAIL flat timing $mode $corner: [join [concat $failures $misses] {, }]"
    exit 1
} elseif {[llength $misses]} {
    puts "CHECK MISS flat timing $mode $corner: [join $misses {, }]"
    exit 1
} else {
    puts "CHECK PASS flat timing $mode $corner"
}
