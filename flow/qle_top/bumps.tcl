# Bumps and grid check
# Each rail's bumps lie in columns on its own M9 straps, in rows 50 um apart. A pair of columns, one VDD
# and one VSS, stands on the straps nearest each partition's centre line, because the sign-off's drop
# analysis draws a partition's current there. More columns fill the gaps at most 50 um apart, and one
# stands near the west edge. A VSS bump sits on the VSS strap beside its VDD column and 25 um north of
# a VDD row, so bumps of the two rails are 25.2 um or more apart. The sign-off feeds each bump at five
# points along its M9 strap under the 16 um pad, because one point at the centre would overstate the drop
# in the thin M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_half 8.0
set bump_pitch 50.0
set column_spacing 25.0
set ground_rise 25.0

proc strap_centres {net_name layer_name vertical} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$vertical} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set centres [lsort -real -unique $centres]
    if {[llength $centres] < 2} {
        error "$net_name has [llength $centres] straps on $layer_name, too few for bumps"
    }
    return $centres
}

proc nearest {centres target} {
    set best [lindex $centres 0]
    foreach centre $centres {
        if {abs($centre - $target) < abs($best - $target)} {
            set best $centre
        }
    }
    return $best
}

# bump_lines CENTRES LOW HIGH OFFSET: every strap of one bump pitch, in the phase that leaves the least
# margin between either rail's bumps and the die edges (LOW, HIGH); the other rail's bumps lie OFFSET on
proc bump_lines {centres low high offset pitch pad_half} {
    set stride [expr {max(1, round($pitch / ([lindex $centres 1] - [lindex $centres 0])))}]
    set best {}
    set best_margin 1e9
    for {set phase 0} {$phase < $stride} {incr phase} {
        set lines {}
        for {set index $phase} {$index < [llength $centres]} {incr index $stride} {
            set line [lindex $centres $index]
            if {$line - $pad_half >= $low && $line + $pad_half <= $high} {
                lappend lines $line
            }
        }
        set shifted {}
        foreach line $lines {
            set line [expr {$line + $offset}]
            if {$line - $pad_half >= $low && $line + $pad_half <= $high} {
                lappend shifted $line
            }
        }
        if {![llength $lines] || ![llength $shifted]} {
            continue
        }
        set margin [expr {max([lindex $lines 0] - $low, $high - [lindex $lines end], \
            [lindex $shifted 0] - $low, $high - [lindex $shifted end])}]
        if {$margin < $best_margin} {
            set best $lines
            set best_margin $margin
        }
    }
    return $best
}

set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set power_straps {}
foreach strap [strap_centres VDD M9 1] {
    if {$strap - $pad_half >= $die_left && $strap + $pad_half <= $die_right} {
        lappend power_straps $strap
    }
}
set ground_straps {}
foreach strap [strap_centres VSS M9 1] {
    if {$strap - $pad_half >= $die_left && $strap + $pad_half <= $die_right} {
        lappend ground_straps $strap
    }
}

# Column pairs over the partitions' centre lines
set anchors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend anchors [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set anchors [lsort -real -unique $anchors]
if {![llength $anchors]} {
    error "no partitions to place bump columns over"
}
set columns {}
foreach anchor $anchors {
    lappend columns [list [nearest $power_straps $anchor] [nearest $ground_straps $anchor]]
}

# Filling columns, a VSS strap east of each VDD one
proc fill_column {power_straps ground_straps target} {
    set power [nearest $power_straps $target]
    return [list $power [nearest $ground_straps [expr {$power + 3.125}]]]
}
set west [lindex $power_straps 0]
if {[lindex $columns 0 0] - $west >= $column_spacing} {
    set columns [linsert $columns 0 [fill_column $power_straps $ground_straps $west]]
}
set filled [list [lindex $columns 0]]
foreach column [lrange $columns 1 end] {
    set left [lindex $filled end 0]
    set right [lindex $column 0]
    set gaps [expr {int(ceil(($right - $left) / $bump_pitch - 1e-6))}]
    for {set gap 1} {$gap < $gaps} {incr gap} {
        lappend filled [fill_column $power_straps $ground_straps [expr {$left + $gap * ($right - $left) / $gaps}]]
    }
    lappend filled $column
}
set columns $filled

set rows [bump_lines [strap_centres VDD M8 0] $die_bottom $die_top $ground_rise $bump_pitch $pad_half]

set bumps {}
foreach column $columns {
    lassign $column power_x ground_x
    foreach y $rows {
        lappend bumps [list VDD $power_x $y]
        set ground_y [expr {$y + $ground_rise}]
        if {$ground_y + $pad_half <= $die_top} {
            lappend bumps [list VSS $ground_x $ground_y]
        }
    }
}

set bump_file [open $::env(RESULTS_DIR)/bumps.txt w]
set source_file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $source_file "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    set count 0
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net_name} {
            continue
        }
        puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
        incr count
        foreach step {-6.0 -3.0 0.0 3.0 6.0} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
    }
    if {$count == 0} {
        error "no bumps on $net_name: its M8 or M9 straps are missing"
    }
    puts "Bumps: $count on $net_name"
    puts $source_file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $bump_file
close $source_file

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
