# Routed ECO: partition clock branches moved for the last setup misses
source $::env(REPO_DIR)/flow/qle_top/clock_cells.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $::env(VIEW_DIR)/qle_lane_$corner.lib
    read_liberty -corner $corner $::env(VIEW_DIR)/qle_stats_$corner.lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/qle_top.func.sdc
crossing_hold_margin
record_output_margin
source $::env(REPO_DIR)/flow/qle_top/layer_rc.tcl
set block [ord::get_db_block]

# Slacks: corner, partition, into setup, out of setup, into hold, out of hold, chain buffer delay
# and for each pair of partitions the setup and hold slack of the paths from one into the other
set slack [dict create]
set pairs [dict create]
set handle [open $::env(ECO_SLACK)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 7} {
        lassign $line corner name into_setup out_setup into_hold out_hold step
        dict set slack $name $corner [list $into_setup $out_setup $into_hold $out_hold $step]
    } elseif {[llength $line] == 6 && [lindex $line 0] eq "pair"} {
        lassign $line - corner source sink setup hold
        dict set pairs [list $source $sink] $corner [list $setup $hold]
    }
}
close $handle

# Buffers to add (positive) or take out (negative) on each partition's branch
# Where the paths into or out of a partition miss setup at the slow corner, its clock moves by the whole
# chain buffers that leave the best setup slack both ways. A move also shifts hold at the fast corner,
# and the routed repair below buffers the top's side of a path that then falls under the hold margin,
# which costs setup at the slow corner in the ratio of the two corners' buffer delays. The move is priced
# with that cost.
proc moved_slack {slack count hold_margin} {
    lassign [dict get $slack slow] into_setup out_setup - - slow_step
    lassign [dict get $slack fast] - - into_hold out_hold fast_step
    set ratio [expr {$slow_step / $fast_step}]
    set into [expr {$into_setup + $count * $slow_step
        - $ratio * max(0.0, $hold_margin - ($into_hold - $count * $fast_step))}]
    set out [expr {$out_setup - $count * $slow_step
        - $ratio * max(0.0, $hold_margin - ($out_hold + $count * $fast_step))}]
    expr {min($into, $out)}
}

set margin 2.0
set hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)
set changes [dict create]
dict for {name corners} $slack {
    lassign [dict get $corners slow] into_setup out_setup
    lassign [dict get $corners fast] - - into_hold out_hold
    set count 0
    if {min($into_setup, $out_setup) < $margin} {
        set best [moved_slack $corners 0 $hold_margin]
        set shortest [expr {-[chain_length [$block findInst clk_tap_$name]]}]
        foreach trial {1 -1 2 -2 3 -3 4 -4} {
            if {$trial < $shortest} continue
            set moved [moved_slack $corners $trial $hold_margin]

            # The hold repair can only buffer a path that has the setup to spare. A move that still misses
            # setup would leave hold to the same repair, which then keeps setup and lets hold fail, so such
            # a move may not take hold under the margin.
            set moved_into_hold [expr {$into_hold - $trial * [lindex [dict get $corners fast] 4]}]
            set moved_out_hold [expr {$out_hold + $trial * [lindex [dict get $corners fast] 4]}]
            if {$moved < $margin && (($moved_into_hold < $hold_margin && $moved_into_hold < $into_hold) ||
                    ($moved_out_hold < $hold_margin && $moved_out_hold < $out_hold))} {
                continue
            }
            if {$moved > $best + 1.0} {
                set best $moved
                set count $trial
            }
        }
    }
    puts [format "ECO %-8s setup in %7.2f out %7.2f, hold in %7.2f out %7.2f: %+d chain buffers" \
        $name $into_setup $out_setup $into_hold $out_hold $count]
    if {$count != 0} {
        dict set changes $name $count
    }
}

# A top that takes partition views other than those it was routed with (ECO_NEW_VIEWS, the final
# revision) is frozen with its clock tree, so its branches stay as they are and the routed repair below
# meets what they would have.
if {$::env(ECO_NEW_VIEWS) && [dict size $changes]} {
    puts "ECO frozen top: no branch moves ([dict keys $changes] asked for them)"
    set changes [dict create]
}

# A path from one partition into another sees both moves, so a source moved later and a sink moved
# earlier add up, and each move above was priced as if the other end stayed. Where the moves together
# take such a path below the margin that it met before, the larger move that hurts it is cut back by a
# buffer, until all such paths hold.
proc moved_count {changes name} {
    expr {[dict exists $changes $name] ? [dict get $changes $name] : 0}
}
set any_partition [lindex [dict keys $slack] 0]
set slow_step [lindex [dict get $slack $any_partition slow] 4]
set fast_step [lindex [dict get $slack $any_partition fast] 4]
while {1} {
    set cut ""
    dict for {pair corners} $pairs {
        lassign $pair source sink
        set source_count [moved_count $changes $source]
        set sink_count [moved_count $changes $sink]
        set setup [expr {[dict exists $corners slow] ? [lindex [dict get $corners slow] 0] : 1e6}]
        set hold [expr {[dict exists $corners fast] ? [lindex [dict get $corners fast] 1] : 1e6}]
        set moved_setup [expr {$setup + ($sink_count - $source_count) * $slow_step}]
        set moved_hold [expr {$hold + ($source_count - $sink_count) * $fast_step}]
        set hurting {}
        if {$moved_setup < min($margin, $setup)} {
            if {$source_count > 0} { lappend hurting $source }
            if {$sink_count < 0} { lappend hurting $sink }
        }
        if {$moved_hold < min($hold_margin, $hold)} {
            if {$source_count < 0} { lappend hurting $source }
            if {$sink_count > 0} { lappend hurting $sink }
        }
        foreach name $hurting {
            if {$cut eq "" || abs([moved_count $changes $name]) > abs([moved_count $changes $cut])} {
                set cut $name
            }
        }
        if {$cut ne ""} {
            puts [format "ECO %-8s cut back by one buffer: %s to %s would have setup %.2f, hold %.2f" \
                $cut $source $sink $moved_setup $moved_hold]
            break
        }
    }
    if {$cut eq ""} break
    set count [dict get $changes $cut]
    set count [expr {$count > 0 ? $count - 1 : $count + 1}]
    if {$count == 0} {
        dict unset changes $cut
    } else {
        dict set changes $cut $count
    }
}

# branch_nets TAP: the nets from the trunk through the tap's delay chain
proc branch_nets {tap} {
    set nets {}
    set net [[$tap findITerm A] getNet]
    while {1} {
        lappend nets $net
        set driver [[$net getFirstOutput] getInst]
        if {![string match clock_delay_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

# A partition pin that still misses after the moves gets the routed repair alone. So does a routed top
# that takes partition views other than those it was routed with (ECO_NEW_VIEWS, the final revision).
set missed $::env(ECO_NEW_VIEWS)
if {$missed} {
    puts "ECO new partition views: the routed repair runs"
}
dict for {name corners} $slack {
    if {[dict exists $changes $name]} continue
    lassign [dict get $corners slow] into_setup out_setup
    lassign [dict get $corners fast] - - into_hold out_hold
    if {min($into_setup, $out_setup, $into_hold, $out_hold) < 0} {
        puts [format "ECO %-8s misses at its pins: the routed repair runs" $name]
        set missed 1
    }
}

if {[dict size $changes] || $missed} {
    # The flow's routing layers and the platform's global-route adjustment
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # Only the new cells may move, and the fill goes until the routing is done.
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [[$inst getMaster] getName]
        }
    }
    set fillers [lsort -unique $fillers]
    remove_fillers
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    dict for {name count} $changes {
        set tap [$block findInst clk_tap_$name]
        for {set index 0} {$index < abs($count)} {incr index} {
            if {$count > 0} {
                add_delay $tap
            } elseif {![remove_delay $tap]} {
                break
            }
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # The changed branches lose their wires, trunk stretch included, and are routed again.
    dict for {name count} $changes {
        foreach net [branch_nets [$block findInst clk_tap_$name]] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

    # Timing repair on the extracted wires, as after the flow's detailed route. Inside each lane,
    # ing_valid also enables the ingress slot clock gates, a setup check that the lanes' timing views do
    # not carry, so a hold buffer on the top's side of ing_valid would take it from there unseen (6.6 ps
    # flat on the final revision). Those nets keep their cells.
    set_dont_use $::env(DONT_USE_CELLS)
    foreach lane {0 1 2 3} {
        set_dont_touch [get_nets -of_objects [get_pins u_lane$lane/ing_valid]]
        set_dont_touch [get_nets -of_objects [get_ports ing${lane}_valid]]
    }
    # On a frozen top the repair may place and size its own cells only: every cell already placed is
    # locked meanwhile, since the repair's legalizer otherwise slid neighbours of a new buffer by a site.
    set frozen_locked {}
    if {$::env(ECO_NEW_VIEWS)} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend frozen_locked $inst
            }
        }
    }
    source $::env(ECO_REPAIR_TCL)
    foreach inst $frozen_locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    filler_placement $fillers
    global_connect
    check_placement -verbose
}

write_db $::env(ECO_OUTPUT)
