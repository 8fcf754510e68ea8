# Clock cells of the top's trunk and branches, shared by the tree step and the routed ECO
source $::env(TIMER_TCL)

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock arrival at a pin, midway between early and late, as the port budgets take it
proc pin_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin_name"
    }
    expr {($early + $late) / 2}
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return $cell
}

# A net is named after its driver with _out, because a net that shares a cell's name loses its wires in
# a SPEF read: a node such as clk_trunk_1:29 is taken for a pin of the cell.
proc new_net {driver_name} {
    set net [odb::dbNet_create [ord::get_db_block] ${driver_name}_out]
    $net setSigType CLOCK
    return $net
}

# Delay chains
# A chain lies at the input of the branch's driver; each buffer adds about 17 ps at the slow corner. The
# trunk and chains are dont_touch once built, and a net or cell that is dont_touch can't be rewired, so
# the flags are lifted for the edit and the new cells take the flag of the net they were cut into.
set ::delay_count 0
proc add_delay {driver} {
    set block [ord::get_db_block]
    set input [$driver findITerm A]
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $driver setDoNotTouch 0
    lassign [center [$driver getBBox]] x y
    while {[$block findInst clock_delay_$::delay_count] ne "NULL" || [$block findNet clock_delay_${::delay_count}_out] ne "NULL"} {
        incr ::delay_count
    }
    set cell [new_cell BUFx2_ASAP7_75t_L clock_delay_$::delay_count $x $y]
    set net [new_net clock_delay_$::delay_count]
    incr ::delay_count
    $input disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $input connect $net
    foreach object [list $feed $driver $cell $net] {
        $object setDoNotTouch $held
    }
}

proc remove_delay {driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} {
        return 0
    }
    set cell [$source getInst]
    set feed [[$cell findITerm A] getNet]
    set held [$net isDoNotTouch]
    foreach object [list $feed $driver $cell $net] {
        $object setDoNotTouch 0
    }
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $input connect $feed
    $feed setDoNotTouch $held
    $driver setDoNotTouch $held
    return 1
}

# Tree as built: the repeaters from a port up to the first net that branches
proc tree_start {net} {
    set repeaters {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend repeaters $inst
        set net [[$inst findITerm Y] getNet]
    }
    list $net $repeaters
}

# Partitions' mean insertion delay at each corner, from the runs that wrote their views
proc partition_insertion {file_names corners} {
    set insertion [dict create]
    foreach file_name $file_names {
        set level [lindex [split [file tail $file_name] .] 0]
        set handle [open $file_name]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 3 && [lindex $line 0] eq "clk"} {
                dict set insertion $level [lindex $line 1] [lindex $line 2]
            }
        }
        close $handle
        foreach corner $corners {
            if {![dict exists $insertion $level $corner]} {
                error "$file_name gives no insertion delay at the $corner corner"
            }
        }
    }
    return $insertion
}

# Branches
# Each branch is a name, the driver whose input takes the delay chain, and how its time is measured: the
# top's own tree hangs on the trunk at its root, each partition through its tap buffer, and axi_clk has
# its own root below the port.
proc chain_length {driver} {
    set length 0
    set cell $driver
    while {1} {
        set source [[[$cell findITerm A] getNet] getFirstOutput]
        if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} break
        incr length
        set cell [$source getInst]
    }
    return $length
}

proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    foreach net [$block getNets] {
        if {![string match clk_trunk_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set driver [$iterm getInst]
            while {[string match clock_delay_* [$driver getName]]} {
                foreach load [[[$driver findITerm Y] getNet] getITerms] {
                    if {[$load getIoType] eq "INPUT"} {
                        set driver [$load getInst]
                    }
                }
            }
            set name [$driver getName]
            if {[string match clk_trunk_* $name]} continue
            if {![regexp {^clk_tap_(.+)$} $name -> inst_name]} {
                lappend branches [list top $driver registers]
                continue
            }
            foreach load [[[$driver findITerm Y] getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set pin_name $inst_name/[[$load getMTerm] getName]
                    lappend branches [list $inst_name $driver [list $pin_name [[[$load getInst] getMaster] getName]]]
                }
            }
        }
    }
    set axi_root [lindex [tree_start [[$block findBTerm axi_clk] getNet]] 1 end]
    if {$axi_root eq ""} {
        error "axi_clk has no root buffer below its port"
    }
    lappend branches [list axi $axi_root axi]
    return $branches
}

# branch_time BRANCH CORNER INSERTION: when the branch's registers are clocked
proc branch_time {branch corner insertion} {
    lassign $branch name driver measure
    if {$measure eq "registers"} {
        return [register_arrival clk $corner]
    } elseif {$measure eq "axi"} {
        return [register_arrival axi_clk $corner]
    }
    lassign $measure pin_name level
    expr {[pin_arrival $pin_name clk $corner] + [dict get $insertion $level $corner]}
}

# Balancing
# Every branch is brought to one time at the slow corner, the earliest that the latest branch can reach
# with its own chain taken out. The wires are estimated as ESTIMATE says (-placement or -global_routing).
set ::delay_step 17.0

proc balance_branches {branches corner insertion estimate} {
    estimate_parasitics $estimate
    set target 0.0
    set times {}
    foreach branch $branches {
        set time [branch_time $branch $corner $insertion]
        lappend times $time
        set target [expr {max($target, $time - [chain_length [lindex $branch 1]] * $::delay_step)}]
    }
    puts [format "Clock branches balanced at %.1f ps (%s)" $target $corner]
    foreach branch $branches time $times {
        lassign $branch name driver
        set before [chain_length $driver]
        set count [expr {round(($target - $time) / $::delay_step)}]
        for {set index 0} {$index < abs($count)} {incr index} {
            if {$count > 0} {
                add_delay $driver
            } elseif {![remove_delay $driver]} {
                break
            }
        }
        for {set round 0} {$round < 6} {incr round} {
            estimate_parasitics $estimate
            set now [branch_time $branch $corner $insertion]
            if {$now < $target - $::delay_step / 2} {
                add_delay $driver
            } elseif {!($now > $target + $::delay_step / 2 && [remove_delay $driver])} {
                break
            }
        }
        puts [format "Clock branch %-8s %6.1f ps, delay buffers %2d to %2d, %6.1f ps" \
            $name $time $before [chain_length $driver] $now]
    }
    estimate_parasitics $estimate
}

# Hold margin from axi_clk into clk
# Sign-off's extraction puts the far end of the clk trunk about 10 ps later at FF than the flow's does,
# and the short paths from the AXI block into the register links take that in full. Their hold is
# repaired against the constraints' 33 ps plus CROSSING_HOLD_MARGIN. ORFS writes it into each later
# stage's SDC, and the routed ECO sets it again after reading the constraints.
proc crossing_hold_margin {} {
    set_clock_uncertainty -hold [expr {33 + $::env(CROSSING_HOLD_MARGIN)}] \
        -from [get_clocks axi_clk] -to [get_clocks clk]
}

# Setup margin on the record stream's outputs
# The project's flat timing counts the record stream's 320 ps output budget from the mean clock arrival
# at every register, the partitions' too, and sign-off at the top, which sees the partitions by their
# views, counts it from the top's own registers. At SS the flat view's reference came 41.6 ps earlier on
# the top of 169a647, where rec_data[106] had +34.5 ps of setup alone and -7.1 ps flat. The flow times
# rec_valid and rec_data with RECORD_OUTPUT_MARGIN more, so that both readings pass.
proc record_output_margin {} {
    if {[info commands at_mean_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set reference [at_mean_arrival clk]
    set_output_delay {*}$reference -max [expr {320 + $::env(RECORD_OUTPUT_MARGIN)}] \
        [get_ports {rec_valid rec_data[*]}]
}
