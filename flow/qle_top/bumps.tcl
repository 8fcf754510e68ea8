# Bumps and grid check
# The bumps stand 50 um apart on each rail. VDD bumps sit on VDD straps where M9 crosses M8, with the
# array placed so that it and the VSS array beside it leave the least margin to the die edges. Each
# VSS bump sits 21.875 um east and 18.75 um south of a VDD bump, on a VSS strap on M9, so neighbouring
# bumps of the two rails are 28.8 um or more apart. The sign-off feeds each bump at five points along its M9
# strap under the 16 um pad, because one point at the centre would overstate the drop in the thin M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_half 8.0
set bump_pitch 50.0
set ground_offset {21.875 -18.75}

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
set columns [bump_lines [strap_centres VDD M9 1] $die_left $die_right [lindex $ground_offset 0] $bump_pitch $pad_half]
set rows [bump_lines [strap_centres VDD M8 0] $die_bottom $die_top [lindex $ground_offset 1] $bump_pitch $pad_half]
set ground_straps [strap_centres VSS M9 1]

set bumps {}
foreach x $columns {
    foreach y $rows {
        lappend bumps [list VDD $x $y]
    }
}
foreach x $columns {
    set ground_x ""
    foreach strap $ground_straps {
        if {abs($strap - $x - [lindex $ground_offset 0]) < 0.5} {
            set ground_x $strap
        }
    }
    if {$ground_x eq "" && $x + [lindex $ground_offset 0] + $pad_half <= $die_right} {
        error "no VSS strap on M9 [lindex $ground_offset 0] um east of the VDD bumps at x $x"
    }
    foreach y $rows {
        set ground_y [expr {$y + [lindex $ground_offset 1]}]
        if {$ground_x + $pad_half <= $die_right && $ground_y - $pad_half >= $die_bottom && $ground_y + $pad_half <= $die_top} {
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
