# Clock trunk, partition taps and branch delays at the top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
set corner [lindex $corners 0]

source $::env(REPO_DIR)/flow/qle_top/clock_cells.tcl

# Constraints after the tree
# Each mode holds scan_en constant, so the timer gives its buffer tree no slew and repair would leave that
# tree weak, while sign-off still holds it to the slew limit. From here on the flow lets scan_en switch
# with no timed path from it, so that repair sizes its tree.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    crossing_hold_margin
    record_output_margin
}
read_constraints

set insertion [partition_insertion $::env(PARTITION_CLOCKS) $corners]

# make_root NET NAME: a buffer at the centre of the net's loads that takes them over
proc make_root {net name} {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [center [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        lappend loads $iterm
    }
    set root [new_cell BUFx12f_ASAP7_75t_L $name [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set root_net [new_net $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm Y] connect $root_net
    return $root
}

set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [center [$port getBBox]] trunk_x port_y
lassign [tree_start $port_net] tree_net repeaters

# The tree builder has made the top's own trees from the clk and axi_clk ports. On clk its last repeater
# becomes the root of the top's tree and the others go, since the trunk takes their place.
if {[llength $repeaters]} {
    set root [lindex $repeaters end]
    [$root findITerm A] disconnect
    foreach repeater [lrange $repeaters 0 end-1] {
        set output [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
    }
} else {
    set root [make_root $port_net clk_top_root]
    [$root findITerm A] disconnect
}
lassign [center [$root getBBox]] root_x root_y

# Trunk
# Buffers 100 um apart up the column from the port, each driving the next stretch; the last stretch ends
# at the highest tap.
set core [$block getCoreArea]
set trunk_step [expr {100 * $dbu}]
set trunk_bottom [expr {[$core yMin] + 2 * $dbu}]
set tap_heights [list $root_y]
foreach entry $::partition_clock_pins {
    lassign $entry inst_name pin_name
    lappend tap_heights [lindex [center [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] 1]
}
set trunk_count [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$tap_heights] - $trunk_bottom) / double($trunk_step))))}]
set trunk_nets {}
set feed $port_net
for {set index 0} {$index < $trunk_count} {incr index} {
    set buffer [new_cell BUFx12f_ASAP7_75t_L clk_trunk_$index $trunk_x [expr {$trunk_bottom + $index * $trunk_step}]]
    set net [new_net clk_trunk_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    set feed $net
}

proc trunk_net {trunk_nets bottom step y} {
    lindex $trunk_nets [expr {max(0, min([llength $trunk_nets] - 1, int(($y - $bottom) / $step)))}]
}

[$root findITerm A] connect [trunk_net $trunk_nets $trunk_bottom $trunk_step $root_y]

# A partition's tap buffer stands in the column 6 um from its clk pin, across the plain channel.
foreach entry $::partition_clock_pins {
    lassign $entry inst_name pin_name
    set partition [$block findInst $inst_name]
    set pin [$partition findITerm $pin_name]
    lassign [center [$pin getBBox]] pin_x pin_y
    set tap_x [expr {$pin_x < $trunk_x ? $pin_x + 6 * $dbu : $pin_x - 7 * $dbu}]
    set tap [new_cell BUFx4f_ASAP7_75t_L clk_tap_$inst_name $tap_x $pin_y]
    set net [new_net clk_tap_$inst_name]
    [$tap findITerm A] connect [trunk_net $trunk_nets $trunk_bottom $trunk_step $pin_y]
    [$tap findITerm Y] connect $net
    $pin connect $net
}

# axi_clk root, where its port feeds the tree directly
set axi_net [[$block findBTerm axi_clk] getNet]
if {![llength [lindex [tree_start $axi_net] 1]]} {
    set axi_root [make_root $axi_net axi_clk_root]
    [$axi_root findITerm A] connect $axi_net
}
global_connect

# Branch delays
# Every branch of clk, and the axi_clk tree, gets a delay chain so that the top's registers and the
# partitions' registers (pin arrival plus their mean insertion delay) are clocked together at the slow
# corner. The axi_clk tree follows because its paths to and from clk are timed as synchronous.
puts [format "Clock trunk: %d buffers" $trunk_count]
balance_branches [clock_branches] $corner $insertion -placement

# Repair leaves the trunk, taps and chains as built.
foreach inst [$block getInsts] {
    if {[regexp {^(clk_(trunk|tap|top_root)|clock_delay|axi_clk_root)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
global_connect
detailed_placement
read_constraints
estimate_parasitics -placement

# clock_report FILE: when the registers of each level are clocked, at each corner
proc clock_report {file_name corners insertion} {
    set block [ord::get_db_block]
    set report [open $file_name w]
    puts $report "# qle_top: clock arrival, ps; partitions' registers are pin arrival plus their mean insertion delay"
    foreach corner $corners {
        puts $report [format "%s clk registers %.1f" $corner [register_arrival clk $corner]]
        puts $report [format "%s axi_clk registers %.1f" $corner [register_arrival axi_clk $corner]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            set arrival [pin_arrival $name/clk clk $corner]
            set level [[$inst getMaster] getName]
            puts $report [format "%s %s pin %.1f registers %.1f" $corner $name $arrival \
                [expr {$arrival + [dict get $insertion $level $corner]}]]
        }
    }
    close $report
}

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
report_clock_skew
clock_report $::env(CLOCK_REPORT) $corners $insertion
