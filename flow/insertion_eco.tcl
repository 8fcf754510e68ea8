# Insertion delay of a later revision, matched on the routed partition
# A later revision of a partition goes under a frozen top, whose clock branch to it was balanced to the
# base's insertion delay. The tree of the later revision is built anew and can come out tens of ps
# shorter (the final lane's came 46.6 ps short at SS of the base's), and the frozen top may not move its
# branches. This stage measures the routed partition as the top drives it (one corner, extracted, the
# level's constraints with their driving cell on the clock port, which stands in for the top's tap
# buffer), against the base measured the same way (flow/insertion_measure.tcl), and puts delay buffers
# between the clock port and the tree's root until the registers' mean arrival at SS comes within half
# a buffer of the base's. Timed with an ideal edge at the port, as the views are, a base tree whose root
# buffer loads the port heavily reads some 20 ps faster than under the top's buffer, and a later
# revision with a light delay buffer at its root only 4 ps faster. A buffer at the root shifts
# every register alike, so no path inside the partition changes; only the new cells are placed and only
# the nets they cut are routed again.
source $::env(REPO_DIR)/flow/qle_top/clock_cells.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $::env(ECO_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_for_timer $platform/rcx_patterns.rules
set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)

set target ""
set handle [open $::env(INSERTION_BASE)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3 && [lindex $line 0] eq $clock_port && [lindex $line 1] eq "slow"} {
        set target [lindex $line 2]
    }
}
close $handle
if {$target eq ""} {
    error "$::env(INSERTION_BASE) gives no insertion delay of $clock_port at slow"
}

set roots {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend roots [$iterm getInst]
    }
}
if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
    error "the clock port $clock_port drives [llength $roots] cells, not the tree's root buffer alone"
}
set root [lindex $roots 0]

# A BUFx2 before the root adds about 20 ps at SS: two added 40.8 ps to the final lane's tree.
set step 20.4
set before [register_arrival $clock_port]
set count [expr {max(round(($target - $before) / $step), 0)}]
puts [format "Insertion: %.1f ps at SS against the base's %.1f ps, %d buffers of about %.1f ps" \
    $before $target $count $step]


if {$count > 0} {
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [[$inst getMaster] getName]
        }
    }
    set fillers [lsort -unique $fillers]
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        add_delay $root
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The port's net and the new nets are routed again.
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set cell $root
    while {1} {
        set net [[$cell findITerm A] getNet]
        lappend nets $net
        set source [$net getFirstOutput]
        if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} break
        set cell [$source getInst]
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    filler_placement $fillers
    global_connect
    check_placement -verbose
    extract_for_timer $platform/rcx_patterns.rules
    puts [format "Insertion: %.1f ps at SS after %d buffers, the base's %.1f ps" \
        [register_arrival $clock_port] $count $target]
    write_db $::env(ECO_DB)
}
