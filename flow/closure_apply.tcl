# Closure ECO on a routed partition: the changes that flow/closure_eco.tcl chose, made in the database
# A threshold swap keeps the cell's footprint and pins, so no wire changes. A clock buffer that is sized up
# takes a larger footprint: only it is placed again (every other cell is locked), and only the nets on
# its pins are routed again, on the global routes of the rest.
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
set block [ord::get_db_block]

set handle [open $::env(CLOSURE_CHANGES)]
set changes [split [string trim [read $handle]] \n]
close $handle

set swaps 0
set resized {}
foreach change $changes {
    if {$change eq ""} continue
    lassign $change kind name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "closure change '$change' does not match the database"
    }
    if {$kind eq "swap"} {
        replace_cell $name $to
        incr swaps
    } elseif {$kind eq "resize"} {
        lappend resized $inst
    } else {
        error "unknown closure change '$change'"
    }
}
puts [format "Closure: %d threshold swaps, %d clock buffers to size up" $swaps [llength $resized]]
if {$swaps == 0 && [llength $resized] == 0} {
    # nothing to change: the routed database stays as it is, byte for byte
    exit
}

if {[llength $resized]} {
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
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    foreach inst $resized {
        set name [$inst getName]
        set change [lsearch -inline -index 1 $changes $name]
        replace_cell $name [lindex $change 3]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        puts "Closure: [lindex $change 0] $name [lindex $change 2] to [lindex $change 3]"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    # The router writes its remaining violations to the report: any stops the stage.
    if {[file size $::env(ECO_DRC_REPORT)] > 0} {
        error "the router left violations after the closure ECO: $::env(ECO_DRC_REPORT)"
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}
write_db $::env(ECO_DB)
