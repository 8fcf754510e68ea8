# Closure ECO on a routed partition: what to change, judged one corner a session
# The place-and-route tool's own timing of a routed partition differs from sign-off's where it matters
# last: timing both corners in one session it read the fast corner's clock arrivals about 10 ps late, and
# even with the slow corner alone it read the final lane's acknowledge inputs at +1.9 ps where sign-off
# read -2.8 ps (runs/final_insertion.rst). This script therefore runs in OpenROAD on the routed DEF, with
# the kit's extraction and the level's sign-off constraints, one corner a session, and writes a change
# list that flow/closure_apply.tcl then makes in the routed database.
#
# ECO_CORNER=slow: two kinds of change are proposed.
#  - Clock spread. Where a register's clock arrives later than 5% of the period after the mean of all
#    registers (less CLOSURE_CLOCK_MARGIN), the buffer on its clock path with the longest stage delay,
#    below which every register is late, is sized up, step by step through the tree's buffer sizes of
#    its threshold, until the subtree's latest register is inside the bound. A size is only taken if
#    setup into the subtree keeps CLOSURE_SETUP_MARGIN.
#  - Setup. On each endpoint under CLOSURE_SETUP_MARGIN, the LVT cells of its worst path are changed to
#    their SLVT twins, the slowest stage first, until the endpoint meets the margin. A twin has the same
#    footprint and pins, so no wire changes.
# ECO_CORNER=fast: the proposed changes are made in the session and each one whose cells then see hold
# under CLOSURE_HOLD_MARGIN at any pin they drive (for a resized clock buffer, the registers below it) is
# taken back. The list that remains is written for flow/closure_apply.tcl.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
set flavour [dict get {slow SS fast FF} $corner]
set setup_margin $::env(CLOSURE_SETUP_MARGIN)
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set clock_margin $::env(CLOSURE_CLOCK_MARGIN)
set changes_file $::env(CLOSURE_CHANGES)
# At most this many cells change threshold in one ECO, so that the level stays inside its SLVT share.
set swap_limit 400

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
foreach lef $::env(ECO_MACRO_LEFS) {
    read_lef $lef
}
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $::env(ECO_MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)
# The kit's via resistances, which the extraction takes from the technology
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# OpenROAD's timer takes extracted parasitics by way of a SPEF
set spef [file rootname $changes_file].$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

proc ref_name {inst_name} {
    get_property [get_cells $inst_name] ref_name
}

proc worst_setup {} {
    set ends [find_timing_paths -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    get_property [lindex $ends 0] slack
}

proc worst_hold {} {
    set ends [find_timing_paths -path_delay min -group_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    get_property [lindex $ends 0] slack
}

# The pin that drives the net of a pin, or "" at a port
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}

proc output_pin {inst_name} {
    foreach name {Y GCLK} {
        set pin [get_pins -quiet $inst_name/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

# Clock sinks below a clock buffer or gate: standard-cell registers, and macros apart
proc subtree {inst_name} {
    set registers {}
    set macros {}
    set out [output_pin $inst_name]
    if {$out eq ""} {
        return [list {} {}]
    }
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $out]] {
        if {[get_property $sink direction] ne "input"} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $sink]]
        set master [ref_name $cell]
        if {[regexp {^(BUF|ICG)} $master]} {
            lassign [subtree $cell] more_registers more_macros
            lappend registers {*}$more_registers
            lappend macros {*}$more_macros
        } elseif {![string match *_ASAP7_75t_* $master]} {
            lappend macros $cell
        } elseif {[get_property $sink is_register_clock]} {
            lappend registers $cell
        }
    }
    list $registers $macros
}

proc clock_arrival {register} {
    get_property [get_pins $register/CLK] arrival_max_rise
}

# Worst setup slack at the data inputs of registers and macros
proc setup_into {cells} {
    set worst 1e9
    foreach cell $cells {
        foreach pin [get_pins -quiet $cell/*] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Worst hold slack at every pin that a cell drives, and at the outputs of registers
proc hold_from {cells} {
    set worst 1e9
    foreach cell $cells {
        foreach pin [get_pins -quiet $cell/*] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc vt_of {master} {
    if {[string match *_ASAP7_75t_SL $master]} {
        return SL
    }
    return L
}

# Buffer sizes of the clock trees, in order of drive
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

set changes {}
if {$corner eq "slow"} {
    # Clock spread
    set clock_name [get_name [lindex [all_clocks] 0]]
    set bound [expr {0.05 * [get_property [get_clocks $clock_name] period] - $clock_margin}]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match *_ASAP7_75t_* [ref_name $cell]] && [get_name $pin] eq "CLK"} {
            lappend registers $cell
        }
    }
    set resized {}
    for {set round 0} {$round < 8} {incr round} {
        set total 0.0
        set latest ""
        set latest_at -1e9
        foreach register $registers {
            set at [clock_arrival $register]
            set total [expr {$total + $at}]
            if {$at > $latest_at} {
                set latest_at $at
                set latest $register
            }
        }
        set mean [expr {$total / [llength $registers]}]
        puts [format "Closure: clock mean %.1f ps, latest %.1f ps (+%.1f, bound %.1f) at %s" \
            $mean $latest_at [expr {$latest_at - $mean}] $bound $latest]
        if {$latest_at - $mean <= $bound} {
            break
        }
        # The buffers on the latest register's clock path, the stage delay of each, and the earliest
        # register below each
        set pin [get_pins $latest/CLK]
        set best ""
        set best_delay 0
        while {1} {
            set driver [driver_of $pin]
            if {$driver eq ""} {
                break
            }
            set cell [get_full_name [get_cells -of_objects $driver]]
            set master [ref_name $cell]
            if {[string match ICG* $master]} {
                set pin [get_pins $cell/CLK]
                continue
            }
            if {![string match BUF* $master]} {
                break
            }
            set input [get_pins $cell/A]
            set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
            lassign [subtree $cell] below macros
            set earliest [tcl::mathfunc::min {*}[lmap register $below {clock_arrival $register}]]
            if {$earliest > $mean && $delay > $best_delay && $cell ni $resized} {
                set best $cell
                set best_delay $delay
            }
            set pin $input
        }
        if {$best eq ""} {
            puts "Closure: no buffer on the clock path of $latest can be sized up alone"
            break
        }
        lappend resized $best
        set master [ref_name $best]
        regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(S?L)$} $master -> size vt
        lassign [subtree $best] below macros
        set sinks [concat $below $macros]
        set before_setup [setup_into $sinks]
        set floor [expr {min($setup_margin, $before_setup)}]
        # Every larger size, and the same size in SLVT, is timed. Of those that bring the subtree inside
        # the bound, the one that leaves the most setup into it is taken; if none does, the one that
        # comes nearest while keeping that setup.
        set candidates {}
        foreach larger [lrange $buffer_sizes [lsearch $buffer_sizes $size] end] {
            foreach twin [lsort -unique [list $vt SL]] {
                set candidate ${larger}_ASAP7_75t_$twin
                if {$candidate eq $master || [get_lib_cells -quiet */$candidate] eq ""} {
                    continue
                }
                replace_cell $best $candidate
                set late [expr {[tcl::mathfunc::max {*}[lmap register $below {clock_arrival $register}]] - $mean}]
                set setup [setup_into $sinks]
                puts [format "Closure:   %s %s as %s: subtree latest +%.1f, setup into it %.1f (was %.1f)" \
                    $best $master $candidate $late $setup $before_setup]
                if {$setup >= $floor} {
                    lappend candidates [list $candidate $late $setup]
                }
            }
        }
        replace_cell $best $master
        set taken ""
        set inside [lmap entry $candidates {expr {[lindex $entry 1] <= $bound ? $entry : [continue]}}]
        if {[llength $inside]} {
            set taken [lindex [lsort -real -decreasing -index 2 $inside] 0 0]
        } elseif {[llength $candidates]} {
            set nearest [lindex [lsort -real -increasing -index 1 $candidates] 0]
            if {[lindex $nearest 1] < [expr {[clock_arrival $latest] - $mean}] - 0.5} {
                set taken [lindex $nearest 0]
            }
        }
        if {$taken eq ""} {
            puts "Closure:   $best stays $master"
        } else {
            replace_cell $best $taken
            lappend changes [list resize $best $master $taken]
            puts "Closure: resize $best $master to $taken"
        }
    }

    # Setup
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_margin] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    puts [format "Closure: %d endpoints under %s ps of setup, worst %.2f ps" [llength $ends] $setup_margin [worst_setup]]
    set swapped [dict create]
    set unmet {}
    foreach end $ends {
        while {[dict size $swapped] < $swap_limit} {
            set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
            set slack [get_property $path_end slack]
            if {$slack >= $setup_margin} {
                break
            }
            # stage delays on the data path
            set stages {}
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set cells [get_cells -quiet -of_objects $pin]
                if {$previous ne "" && [get_property $pin direction] eq "output" && $cells ne ""} {
                    set cell [get_full_name $cells]
                    lappend stages [list $cell [expr {$arrival - $previous}]]
                }
                set previous $arrival
            }
            set candidate ""
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                set cell [lindex $stage 0]
                set master [ref_name $cell]
                if {![string match *_ASAP7_75t_L $master] || [dict exists $swapped $cell]} {
                    continue
                }
                set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
                if {[get_lib_cells -quiet */$twin] eq ""} {
                    continue
                }
                set candidate [list $cell $master $twin]
                break
            }
            if {$candidate eq ""} {
                break
            }
            lassign $candidate cell master twin
            replace_cell $cell $twin
            dict set swapped $cell [list $master $twin]
        }
        set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0] slack]
        if {$slack < $setup_margin} {
            lappend unmet [format "%s %.2f" $end $slack]
        }
    }
    dict for {cell pair} $swapped {
        lappend changes [list swap $cell {*}$pair]
    }
    puts [format "Closure: %d cells to SLVT, worst setup %.2f ps at %s, %d endpoints still under the margin" \
        [dict size $swapped] [worst_setup] $corner [llength $unmet]]
    foreach line [lrange $unmet 0 19] {
        puts "Closure:   under the margin: $line"
    }
} else {
    # Hold at the fast corner: make the changes, and take back each that leaves hold under the margin
    set handle [open $changes_file]
    set proposed [split [string trim [read $handle]] \n]
    close $handle
    puts [format "Closure: worst hold %.2f ps at %s before the changes" [worst_hold] $corner]
    foreach change $proposed {
        if {$change eq ""} continue
        lassign $change kind cell from to
        replace_cell $cell $to
    }
    puts [format "Closure: worst hold %.2f ps at %s with all %d changes" [worst_hold] $corner [llength $proposed]]
    foreach change $proposed {
        if {$change eq ""} continue
        lassign $change kind cell from to
        if {$kind eq "resize"} {
            lassign [subtree $cell] below macros
            set cells [concat $below $macros]
        } else {
            set cells [list $cell]
        }
        set hold [hold_from $cells]
        if {$hold < $hold_margin} {
            replace_cell $cell $from
            puts [format "Closure: %s %s taken back, hold %.2f ps at %s" $kind $cell $hold $corner]
            continue
        }
        lappend changes $change
    }
    puts [format "Closure: %d of %d changes kept, worst hold %.2f ps at %s" \
        [llength $changes] [llength $proposed] [worst_hold] $corner]
}

set handle [open $changes_file w]
foreach change $changes {
    puts $handle $change
}
close $handle
