# Threshold recovery after routing
# Timing repair reaches for SLVT cells, and a routed level can end over its share of them. Cells
# that keep slack are put back to LVT, whose cells have the same footprint and pins, so no wire
# changes. The cells with the most slack go first, in batches; after each batch the timing is
# updated, and a swapped cell whose path fell under the margin gets its SLVT cell back.
# A point under the 28% limit, and 10 ps of setup kept on every path that a swap touches
set vt_target 27.0
set vt_margin 10.0
set vt_batch 1500

proc vt_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc vt_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of the clock tree and clock gates stay as they are: their outputs carry no data slack, and a
# new threshold would move the clock arrival at every register below them.
proc vt_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc vt_share {} {
    set slvt 0
    set cells [vt_cells]
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / [llength $cells]}]
}

set cell_count [llength [vt_cells]]
puts [format "Threshold recovery: SLVT %.1f%% of %d cells, target %.1f%%" [vt_share] $cell_count $vt_target]
# The routed repair leaves its working parasitics in the session, exact only near the paths it worked
# on, and after a round it takes back they no longer match every net. The swaps are judged on a fresh
# extraction instead; a swap keeps the cell's footprint and pins, so no wire changes after it.
if {[vt_share] > $vt_target} {
    if {[info commands extract_for_timer] eq ""} {
        source $::env(TIMER_TCL)
    }
    extract_for_timer $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts [format "Threshold recovery: worst slack %.1f on fresh parasitics" [sta::worst_slack -max]]
}
set tried [dict create]
while {[vt_share] > $vt_target} {
    # candidates by slack, most first
    set candidates {}
    foreach inst [vt_cells] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [dict exists $tried [$inst getName]] || [vt_drives_clock $inst]} {
            continue
        }
        set slack [vt_slack $inst]
        if {$slack > 2 * $vt_margin} {
            lappend candidates [list $inst $slack $master]
        }
    }
    if {[llength $candidates] == 0} {
        break
    }
    set excess [expr {int(ceil(([vt_share] - $vt_target) * $cell_count / 100.0))}]
    set count [expr {min($vt_batch, max($excess, 100))}]
    set batch [lrange [lsort -real -index 1 -decreasing $candidates] 0 [expr {$count - 1}]]
    foreach entry $batch {
        lassign $entry inst slack master
        dict set tried [$inst getName] 1
        replace_cell [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    }

    # cells whose paths fell under the margin go back
    set restored 0
    foreach entry $batch {
        lassign $entry inst slack master
        if {[vt_slack $inst] < $vt_margin} {
            replace_cell [$inst getName] $master
            incr restored
        }
    }
    puts [format "Threshold recovery: %d swapped, %d restored, SLVT %.1f%%, worst slack %.1f" \
        [llength $batch] $restored [vt_share] [sta::worst_slack -max]]
}
puts [format "Threshold recovery: SLVT %.1f%% at the end" [vt_share]]
