# Scan chain order by clock leaf
# The chains were stitched by location before the tree was built, so a chain steps from leaf to leaf
# and each step between two leaves carries their skew into a hold check on the scan input. Once the
# tree stands, each chain is reordered so that the flops of one leaf follow each other, in the order
# in which the chain first reaches that leaf. A step within a leaf has about 13 ps of hold at the fast
# corner and needs no buffer. A synchronizer's second stage stays right behind its first stage.
# Buffers and inverter pairs that placement repair put into the old steps are removed, and hold is
# repaired afterwards. The chain's last flop stays last, because placement repair can put a
# functional inverter at the head of the path to the scan output, and moving that cell to a new
# chain end would change what its functional loads see.
set block [ord::get_db_block]

# Scan input reached from a net through buffers and inverters alone, with the cells passed
proc scan_step {net} {
    set pending [list $net]
    set buffers {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
                return [list $inst $buffers]
            }
            if {[regexp {^(BUF|HB|INV)} $master_name]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list NULL $buffers]
}

# Input pin of the first cell on the way from a net to a scan output port
proc scan_exit {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set onward [[$inst findITerm Y] getNet]
        foreach bterm [$onward getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $iterm
            }
        }
        if {[scan_exit $onward] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

set moved 0
set total 0
set passed {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue

    # Chain as stitched
    lassign [scan_step [$bterm getNet]] flop buffers
    set head_net [[$flop findITerm SI] getNet]
    set flops {}
    while {$flop ne "NULL"} {
        lappend flops $flop
        lassign [scan_step [[$flop findITerm QN] getNet]] flop buffers
        lappend passed {*}$buffers
    }
    set exit [scan_exit [[[lindex $flops end] findITerm QN] getNet]]
    if {$exit eq "NULL"} {
        error "scan chain of [$bterm getName] reaches no scan output"
    }

    # The last flop, and a synchronizer's first stage ahead of it, keep their places
    set kept 1
    if {[llength $flops] > 1 && [string match *first_stage* [[lindex $flops end-1] getName]]} {
        set kept 2
    }
    set tail [lrange $flops end-[expr {$kept - 1}] end]

    # Groups by leaf net, in order of first visit
    set groups {}
    set previous ""
    foreach flop [lrange $flops 0 end-$kept] {
        set key [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
            set key $previous_key
        }
        dict lappend groups $key $flop
        set previous $flop
        set previous_key $key
    }
    set order [concat {*}[dict values $groups] $tail]

    # Restitch
    set feed $head_net
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne $feed} {
            $scan_input disconnect
            $scan_input connect $feed
            incr moved
        }
        set feed [[$flop findITerm QN] getNet]
    }
    incr total [llength $order]
}

# Cells of the old steps that now drive nothing
set removed 0
foreach buffer [lreverse $passed] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "Scan reorder: $moved of $total scan inputs moved to keep each leaf's flops together, $removed cells removed"
