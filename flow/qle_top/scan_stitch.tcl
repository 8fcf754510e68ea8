# Scan chains of the top, stitched by location after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan ports
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_outputs $index $bterm
    }
}
set chains [dict size $scan_outputs]
if {$chains == 0} {
    error "no scan_out ports"
}

# Top flops in placement order
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [box_center [$inst getBBox]] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flops for $chains chains"
}

# Bands of equal count run along the edge of the scan outputs. Each chain goes out along one half of
# its band and back along the other, so that it starts and ends near the scan pins.
set die [$block getDieArea]
set pin_box [[dict get $scan_outputs 0] getBBox]
set gaps [dict create \
    west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
set band_index [expr {$edge in {west east} ? 2 : 1}]
set run_index [expr {$edge in {west east} ? 1 : 2}]
set away [expr {$edge in {west south} ? "-increasing" : "-decreasing"}]
set back [expr {$edge in {west south} ? "-decreasing" : "-increasing"}]

set banded [lsort -integer -index $band_index $flops]
set total [llength $banded]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set middle [expr {($first + $last) / 2}]
    set outward [lsort -integer -index $run_index $away [lrange $banded $first $middle]]
    set inward [lsort -integer -index $run_index $back [lrange $banded [expr {$middle + 1}] $last]]
    lappend order [lmap flop [concat $outward $inward] { lindex $flop 0 }]
}

# A synchronizer's first stage must feed its second stage and nothing else, so the second stage
# follows it in the chain.
foreach inst [$block getInsts] {
    if {[regexp {^(.*)first_stage(.*)$} [$inst getName] -> prefix suffix]} {
        set partner [$block findInst ${prefix}data_out${suffix}]
        if {$partner eq "NULL"} {
            error "synchronizer stage [$inst getName] has no second stage"
        }
        set order [lmap chain_flops $order { lsearch -all -inline -not -exact $chain_flops $partner }]
        set order [lmap chain_flops $order {
            set at [lsearch -exact $chain_flops $inst]
            expr {$at < 0 ? $chain_flops : [linsert $chain_flops [expr {$at + 1}] $partner]}
        }]
    }
}

# Stitching
# The RTL joins the chains from scan_in through the four lanes and the statistics partition to
# scan_out. Those joins stay, so that every partition pin keeps the driver that synthesis gave it and
# equivalence holds at the partitions, and the top's own flops go after the last partition. The chains
# invert at each flop, since the scan flops have only QN.
for {set chain 0} {$chain < $chains} {incr chain} {
    set output_port [dict get $scan_outputs $chain]

    # Walk back from the port through the output buffers to the partition pin that drives the chain.
    set tail [$output_port getNet]
    if {$tail eq "NULL"} {
        error "[$output_port getName] is not connected"
    }
    while {1} {
        set driver [$tail getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver on the way back from [$output_port getName]"
        }
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            break
        }
        set tail [[$driver_inst findITerm A] getNet]
    }
    if {![[$driver_inst getMaster] isBlock]} {
        error "[$output_port getName] is driven by [$driver_inst getName], not by a partition"
    }

    # The flops come between the partition pin and whatever it drove.
    set loads {}
    foreach iterm [$tail getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    set port_load [expr {[$output_port getNet] eq $tail}]
    if {$port_load} {
        $output_port disconnect
    }

    set previous $tail
    foreach flop [lindex $order $chain] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    foreach iterm $loads {
        $iterm connect $previous
    }
    if {$port_load} {
        set port_side [odb::dbNet_create $block scan_chain_${chain}_out]
        $output_port connect $port_side
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
        set core [$block getCoreArea]
        lassign [box_center [$output_port getBBox]] x y
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_side
    }
}
puts "Scan stitch: $chains chains over $total flops"

# Scan joins between partitions
# The join from the last lane to the statistics partition runs about 410 um down the column. Placement
# repair gave it a few small buffers that met in the flow's own timing but missed at sign-off, whose
# extraction reads that wire about 20 ps slower. Every join longer than 100 um gets repeaters of a
# strong LVT buffer instead, one every 70 um on the straight line between the pins, which left those
# joins over 70 ps to spare at the slow corner. LVT keeps them out of the threshold recovery, which had
# swapped the small SLVT buffers to LVT on the strength of a slack that the swap itself took away.
# The repeaters are dont_touch. Left free, placement repair took most of them out as unneeded, and the
# repairs after the tree and after routing sized the rest down to BUFx2 and a hold buffer, so that the
# join from lane 3 missed setup at sign-off by 16 ps.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_pitch [expr {70 * $dbu}]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}

proc outside_blocks {x y blocks margin} {
    foreach other $blocks {
        set box [$other getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $margin : [$box xMax] + $margin}]
        }
    }
    return [list $x $y]
}

set repeaters 0
set held {}
foreach source_inst $blocks {
    foreach source [$source_inst getITerms] {
        if {![$source isOutputSignal] || ![string match {scan_out*} [[$source getMTerm] getName]]} continue

        # Follow the join through the buffers that placement put in.
        set nets [list [$source getNet]]
        set passed {}
        set sink "NULL"
        while {1} {
            set net [lindex $nets end]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
            set load [lindex $loads 0]
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock]} {
                if {[string match {scan_in*} [[$load getMTerm] getName]]} {
                    set sink $load
                }
                break
            }
            if {![regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} break
            lappend passed $load_inst
            lappend nets [[$load_inst findITerm Y] getNet]
        }
        if {$sink eq "NULL"} continue

        lassign [box_center [$source getBBox]] source_x source_y
        lassign [box_center [$sink getBBox]] sink_x sink_y
        set length [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y)}]
        if {$length < 100 * $dbu} continue

        # Take out the old buffers and lay the repeaters along the join.
        $sink disconnect
        foreach inst $passed {
            odb::dbInst_destroy $inst
        }
        foreach net [lrange $nets 1 end] {
            odb::dbNet_destroy $net
        }
        set count [expr {int(ceil(double($length) / $repeater_pitch)) - 1}]
        set previous [lindex $nets 0]
        for {set index 1} {$index <= $count} {incr index} {
            set share [expr {double($index) / ($count + 1)}]
            lassign [outside_blocks [expr {$source_x + $share * ($sink_x - $source_x)}] \
                [expr {$source_y + $share * ($sink_y - $source_y)}] $blocks [expr {3 * $dbu}]] x y
            set name "scan_join_[$source_inst getName]_[incr repeaters]"
            set repeater [odb::dbInst_create $block $repeater_master $name]
            $repeater setLocation [expr {round($x)}] [expr {round($y)}]
            $repeater setPlacementStatus PLACED
            lappend held $repeater
            [$repeater findITerm A] connect $previous
            set previous [odb::dbNet_create $block ${name}_out]
            [$repeater findITerm Y] connect $previous
        }
        $sink connect $previous
    }
}
foreach repeater $held {
    $repeater setDoNotTouch 1
}
puts "Scan stitch: $repeaters repeaters on the joins between partitions"
