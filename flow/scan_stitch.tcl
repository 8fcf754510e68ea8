# Scan chain stitching
# One chain for each scan_in bit, stitched by location after global placement. The flops are cut into
# bands of equal count, each a strip that runs away from the scan pins' edge; a chain goes out along
# one half of its band and comes back along the other, so that it starts and ends near its pins. The
# chain then goes on to the hardened block that the scan input drove before (at the top, the first
# partition's chain), or else to the scan output, whose tie it replaces. Each scan port of a partition gets a
# buffer. The chains invert at each flop, since the scan flops have only QN.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc new_buffer {name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set inset [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inset)}]
    return [list $x $y]
}

# Scan ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_inputs $index $bterm
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set scan_outputs $index $bterm
    }
}
set chains [dict size $scan_inputs]
if {$chains == 0 || $chains != [dict size $scan_outputs]} {
    error "scan ports: [dict size $scan_inputs] inputs and [dict size $scan_outputs] outputs"
}

# Flops in placement order
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flops for $chains chains"
}
# Bands run along the scan pins' edge, and chains run across it.
set die [$block getDieArea]
set pin_box [[dict get $scan_inputs 0] getBBox]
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
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops_of_chain [lindex $order $chain]

    # Start behind the port buffer that placement put in, or else behind a new one.
    set input_port [dict get $scan_inputs $chain]
    set input_net [port_net $input_port]
    set loads [$input_net getITerms]
    set port_buffer "NULL"
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_buffer [[lindex $loads 0] getInst]
    }
    if {$port_buffer eq "NULL"} {
        set port_buffer [new_buffer scan_in_buffer_$chain [pin_location $input_port]]
        set previous [odb::dbNet_create $block scan_chain_${chain}_in]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $previous
        }
        [$port_buffer findITerm A] connect $input_net
        [$port_buffer findITerm Y] connect $previous
    }
    set previous [[$port_buffer findITerm Y] getNet]
    set onward {}
    foreach iterm [$previous getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend onward $iterm
            $iterm disconnect
        }
    }

    foreach flop $flops_of_chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    if {[llength $onward]} {
        foreach iterm $onward {
            $iterm connect $previous
        }
        continue
    }

    set output_port [dict get $scan_outputs $chain]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
        $output_port disconnect
    }
    set port_side [odb::dbNet_create $block scan_chain_${chain}_out]
    $output_port connect $port_side
    set output_buffer [new_buffer scan_out_buffer_$chain [pin_location $output_port]]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $port_side

    # The RTL ties the scan output low; that tie and any buffer behind it now drive nothing.
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            break
        }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
}
puts "Scan stitch: $chains chains over $total flops"
