# Clock arrival, skew and insertion delay across the levels, and the slew at every clock-tree pin, in one
# mode at one corner
source [file join [file dirname [info script]] flat_load.tcl]
set failures {}
puts "clock tree, mode $mode, corner $corner, late arrivals of the rising edge"
foreach level $estimated {
    lappend failures "$level has estimated parasitics, not a routed layout"
}

# Clock-path slew limits of every level's constraints
# Each set_max_transition line with -clock_path is run against a recorder, so that its objects are found
# as the timer finds them. A partition's limit holds inside its copies only.
namespace eval ::clock_limit {
    variable found {}
    proc set_max_transition {args} {
        variable found
        set value ""
        set objects {}
        set clock_path 0
        foreach word $args {
            if {$word eq "-clock_path"} {
                set clock_path 1
            } elseif {[string match -* $word]} {
                continue
            } elseif {$value eq "" && [string is double -strict $word]} {
                set value $word
            } else {
                lappend objects {*}$word
            }
        }
        if {$clock_path} {
            lappend found [list $value [lmap object $objects {get_name $object}]]
        }
    }
}
set limits {}
foreach level [concat qle_top [lsort -unique [dict values $partitions]]] {
    set scope {}
    if {$level eq "qle_top"} {
        set sdc $top_sdc
    } else {
        set sdc $::env(REPO_DIR)/constraints/$level.$mode.sdc
        dict for {instance partition} $partitions {
            if {$partition eq $level} {
                lappend scope $instance
            }
        }
    }
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        set ::clock_limit::found {}
        if {[catch {namespace eval ::clock_limit $line} message] || [llength $::clock_limit::found] != 1
            || [lindex $::clock_limit::found 0 0] eq ""} {
            lappend failures "unread clock slew limit in [file tail $sdc]: [string trim $line] $message"
            continue
        }
        lassign [lindex $::clock_limit::found 0] value clocks
        lappend limits [list $value $clocks $scope]
        puts "limit clock-path slew $value ps, clocks [expr {[llength $clocks] ? $clocks : {all}}],\
              in [expr {[llength $scope] ? $scope : {all levels}}] ([file tail $sdc])"
    }
}
if {![llength $limits]} {
    puts "limit none: no constraints of mode $mode limit the slew on clock paths"
}

# Regions by instance
set regions [concat [dict keys $partitions] top]
proc region_of {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::regions} {
        return $head
    }
    return top
}

# Arrival at every register clock pin
# The partitions are linked from their netlists without LEF, so macros are told by their master's name.
set arrivals [open $::env(CLOCK_ARRIVALS) w]
puts $arrivals "# pin clock kind early late slew (ps), mode $mode, corner $corner"
set sinks {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set kind flop
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind macro
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        dict lappend sinks $clock_name [list [region_of $name] $kind $late]
        puts $arrivals [format "%s %s %s %.1f %.1f %.1f" $name $clock_name $kind $early $late [get_property $pin slew_max]]
    }
}
close $arrivals

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "count %d min %.1f mean %.1f max %.1f skew %.1f" [llength $values] $low $mean $high [expr {$high - $low}]
}

# off_mean VALUES: how far the earliest or latest arrival lies from the mean
proc off_mean {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}
}

# Skew by clock and level, flops and macros apart
# Every flop of a clock is clocked within 5% of its period of the mean arrival, across all levels and
# inside each one, at every corner and mode. That is sign-off's bound on port registers, held here for all.
dict for {clock entries} $sinks {
    set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
    puts [format "limit skew clock %s flops within %.1f ps of their mean" $clock $bound]
    foreach kind {flop macro} {
        set all [lmap entry $entries {expr {[lindex $entry 1] eq $kind ? [lindex $entry 2] : [continue]}}]
        if {![llength $all]} continue
        puts "clock $clock ${kind}s all [spread $all]"
        set groups [list all $all]
        foreach region $regions {
            set values [lmap entry $entries {
                expr {[lindex $entry 0] eq $region && [lindex $entry 1] eq $kind ? [lindex $entry 2] : [continue]}
            }]
            if {[llength $values]} {
                puts "clock $clock ${kind}s $region [spread $values]"
                lappend groups $region $values
            }
        }
        if {$kind ne "flop"} continue
        foreach {name values} $groups {
            if {[off_mean $values] > $bound} {
                lappend failures [format "clock %s flops of %s up to %.1f ps from their mean, over %.1f" \
                    $clock $name [off_mean $values] $bound]
            }
        }
    }
}

# Balance of the AXI clock against the core clock at the top's own flops
set means {}
foreach clock {clk axi_clk} {
    if {![dict exists $sinks $clock]} continue
    set values [lmap entry [dict get $sinks $clock] {
        expr {[lindex $entry 0] eq "top" && [lindex $entry 1] eq "flop" ? [lindex $entry 2] : [continue]}
    }]
    if {[llength $values]} {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}
if {[dict size $means] == 2} {
    puts [format "clock balance top flops axi_clk mean %.1f clk mean %.1f difference %.1f" \
        [dict get $means axi_clk] [dict get $means clk] [expr {[dict get $means axi_clk] - [dict get $means clk]}]]
}

# Insertion delay at each partition's clock pin and inside it, to the mean of its flops
set taps {}
dict for {instance level} $partitions {
    set pin [get_pins $instance/clk]
    set at_pin [get_property $pin arrival_max_rise]
    lappend taps $at_pin
    set flops [lmap entry [dict get $sinks clk] {
        expr {[lindex $entry 0] eq $instance && [lindex $entry 1] eq "flop" ? [lindex $entry 2] : [continue]}
    }]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "insertion %s (%s) pin %.1f flops mean %.1f inside %.1f" $instance $level $at_pin $mean [expr {$mean - $at_pin}]]
}
puts [format "insertion partition pins spread %.1f" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]

# Slew at every pin of the clock nets: buffers, gates, macros and register clock pins
set counts [dict create]
set worst [dict create]
set over {}
set unfound {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            lappend unfound [$iterm getName]
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *_ASAP7_75t_* $master]} {
            set kind macro
        } elseif {[string match ICG* $master]} {
            set kind gate
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
        } else {
            set kind buffer
        }
        set name [get_full_name $pin]
        set region [region_of $name]
        set slew [get_property $pin slew_max]
        dict incr counts "$region $kind"
        if {![dict exists $worst "$region $kind"] || $slew > [lindex [dict get $worst "$region $kind"] 0]} {
            dict set worst "$region $kind" [list $slew $name]
        }
        foreach limit $limits {
            lassign $limit value clocks scope
            if {[llength $scope] && $region ni $scope} continue
            set reached [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {[llength $clocks] && ![llength [lmap clock $clocks {expr {$clock in $reached ? $clock : [continue]}}]]} continue
            if {$slew > $value} {
                lappend over [format "%s %.1f > %g" $name $slew $value]
            }
        }
    }
}
foreach key [lsort [dict keys $counts]] {
    lassign [dict get $worst $key] slew name
    puts [format "slew %s pins %d max %.1f at %s" $key [dict get $counts $key] $slew $name]
}
if {[llength $unfound]} {
    lappend failures "[llength $unfound] clock net pins unknown to the timer, first [lindex $unfound 0]"
}
if {[llength $over]} {
    puts "slew over limit at [llength $over] pins:"
    foreach line [lrange $over 0 19] {
        puts "  $line"
    }
    lappend failures "clock slew over the limit at [llength $over] pins"
}

if {[llength $failures]} {
    puts "CHECK FAIL clock tree $mode $corner: [join $failures {, }]"
    exit 1
} else {
    puts "CHECK PASS clock tree $mode $corner"
}
