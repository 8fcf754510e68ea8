# Clock tree completion: SRAM clocks, port budgets and timing repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register tree
# Walk each clock from its port through the tree's buffers, inverters and clock gates, and keep the
# leaf nets that drive register clock pins, with whether a clock gate lies above them.
set leaves {}
foreach port_name $::env(CLOCK_PORTS) {
    set pending [list [list [[$block findBTerm $port_name] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gated
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master_name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$gated || [string match ICG* $master_name]}]]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                incr registers
            }
        }
        if {$registers > 0 && [$net getFirstOutput] ne "NULL"} {
            lappend leaves [list $net {*}[center [[[$net getFirstOutput] getInst] getBBox]] $registers $gated]
        }
    }
}
set free_leaves [lsearch -all -inline -index 4 -integer $leaves 0]
if {![llength $free_leaves]} {
    error "no free-running leaf of the clock tree drives registers"
}

# The SRAM buffers take the cell of the busiest leaf, whose load is like an SRAM's two clock pins.
set busiest [lindex [lsort -integer -index 3 -decreasing $leaves] 0 0]
set leaf_master [[[$busiest getFirstOutput] getInst] getMaster]

# Scan chains by clock leaf
source $::env(REPO_DIR)/flow/scan_reorder.tcl

# Port budgets follow the tree
# The constraints measure port delays from the registers' mean clock arrival once the tree is built.
source $::env(TIMER_TCL)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set slow_corner [lindex $::env(CORNERS) 0]
set register_arrival [register_arrival [lindex $::env(CLOCK_PORTS) 0] $slow_corner]

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pins. An SRAM clock pin loads 25 fF, some forty
# register clock pins, so hanging the SRAMs straight on a leaf would delay every register on it. The
# buffer is fed from the net above the nearest free-running leaf whose arrival brings the SRAM
# closest to the registers' mean arrival at the slow corner.
proc driver_input_net {net} {
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set sram_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name port_name
    dict lappend sram_buffers $inst_name $pin_name
}
set core [$block getCoreArea]
dict for {inst_name pin_names} $sram_buffers {
    set sram [$block findInst $inst_name]
    set pins [lmap pin_name $pin_names { $sram findITerm $pin_name }]
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set leaf ""
    set leaf_distance 0
    foreach candidate $free_leaves {
        lassign $candidate net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }

    regsub -all {[^A-Za-z0-9_]} $inst_name _ base
    set buffer [odb::dbInst_create $block $leaf_master sram_clock_buffer_$base]
    set sram_net [odb::dbNet_create $block sram_clock_$base]
    $sram_net setSigType CLOCK
    set buffer_input [$buffer findITerm A]
    [$buffer findITerm Y] connect $sram_net
    foreach pin $pins {
        $pin connect $sram_net
    }
    set x [expr {max([$core xMin], $pin_x - 2 * $dbu - [$leaf_master getWidth])}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    set best ""
    set best_gap 0
    set feed [driver_input_net $leaf]
    while {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
        $buffer_input connect $feed
        estimate_parasitics -placement
        set arrival [get_property [get_pins $inst_name/[lindex $pin_names 0]] arrival_max_rise]
        set gap [expr {abs($arrival - $register_arrival)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $feed
            set best_gap $gap
            set best_arrival $arrival
        }
        $buffer_input disconnect
        set feed [driver_input_net $feed]
    }
    $buffer_input connect $best
    puts [format "Clock tree: %s fed from %s, %.1f ps against the registers' %.1f ps" \
        $inst_name [$best getName] $best_arrival $register_arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Insertion delay for the top, from placement parasitics
set report [open $::env(CLOCK_REPORT) w]
puts $report "# $::env(DESIGN_NAME): mean clock arrival at the registers, ps (after the tree, placement parasitics)"
foreach corner $::env(CORNERS) {
    puts $report [format "%s %s %.1f" [lindex $::env(CLOCK_PORTS) 0] $corner [register_arrival [lindex $::env(CLOCK_PORTS) 0] $corner]]
}
close $report
