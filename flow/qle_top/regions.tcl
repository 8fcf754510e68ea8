# Placement regions of the top's own logic
# A landing head, its bank's arbiter, the grant and the pop close a loop within one cycle, and so do the
# bank buffer's ready and the arbiter. The whole crossbar therefore stays in one stretch of the column,
# so that no loop spans more than that stretch, centred on the mean height of the lane and bank pins
# that it serves. Its registers to the lanes and to the banks take a full cycle for the wire.
#
# The record merge takes 4 x 129 wires from the lanes but sends only 130 on, so it stays in the column,
# centred on its pins as well, and only its output crosses into the north strip. The router can enter
# the strip only from the column, since the statistics partition below it blocks M1 to M6, and the 520
# lane wires would not fit through that 30 um gap. The AXI4-Lite block, the register bridge and the
# statistics link stay in the north strip beside their pins.

# group_members PATTERN: registers and gates named by the pattern, with every gate whose loads all lie in
# the group, so that the logic between the registers goes with them. The acknowledge registers towards
# the lanes stay free: the lanes' ack inputs leave little of the cycle for the wire, and the placer can
# move these registers towards their lane, where their own inputs have slack to spare.
proc group_members {pattern} {
    set block [ord::get_db_block]
    set members [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && ![string match *_req_ack* $name] && ![[$inst getMaster] isBlock]} {
            dict set members $inst 1
            lappend queue $inst
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $members $driver] || [[$driver getMaster] isBlock]} {
                    continue
                }
                if {[loads_inside $driver $members]} {
                    dict set members $driver 1
                    lappend queue $driver
                }
            }
        }
    }
    if {![dict size $members]} {
        error "no cells match $pattern"
    }
    return [dict keys $members]
}

proc loads_inside {inst members} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                return 0
            }
        }
    }
    return 1
}

proc cell_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

# pin_height MEMBERS: mean height of the partition pins and ports that the members connect to
proc pin_height {members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set heights [dict create]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk axi_clk scan_en}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    lassign [$other getAvgXY] found x y
                    dict set heights $other [expr {$y / double($dbu)}]
                }
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                dict set heights $port [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set values [dict values $heights]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc make_region {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Region %s: %d cells, %.0f um2, in %.2f %.2f %.2f %.2f" $name [llength $members] \
        [cell_area $members] {*}$box]
}

# Crossbar and record merge, in the column
# The crossbar's stretch holds its cells at 60% of its rows, because every loop through a bank arbiter
# spans the stretch; at 40% the loops missed by 190 ps. The merge's stretch holds its cells at 40%, and
# goes above the crossbar where the two would overlap.
set crossbar [group_members u_xbar.*]
set crossbar_height [expr {[cell_area $crossbar] / 0.6 / $column_width}]
set crossbar_bottom [expr {[pin_height $crossbar] - $crossbar_height / 2}]
set crossbar_top [expr {$crossbar_bottom + $crossbar_height}]
make_region crossbar [list $column_left $crossbar_bottom $column_right $crossbar_top] $crossbar

set records [group_members u_merge.*]
set records_height [expr {[cell_area $records] / 0.4 / $column_width}]
set records_bottom [expr {max([pin_height $records] - $records_height / 2, $crossbar_top)}]
set records_top [expr {min($records_bottom + $records_height, $core_top)}]
make_region records [list $column_left [expr {$records_top - $records_height}] $column_right $records_top] $records

# Host side, in the north strip
set host {}
foreach pattern {u_axi.* u_bridge.* u_stats_link.*} {
    lappend host {*}[group_members $pattern]
}
make_region host [list $stats_x $north_strip_bottom $core_right $core_top] [lsort -unique $host]
