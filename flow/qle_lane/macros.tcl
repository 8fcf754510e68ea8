# Lane macros
# Data flows west to east. The context regfiles sit on the north and south edges of the west half beside
# the framer, and the ring SRAMs stand in two rows of four on the north and south edges of the east half
# beside the completion ports. Every macro is flush with its core edge and mirrored, never rotated, so
# that its pins (west edge, M4) face the logic or a pin channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set contexts [macros_of fakeregfile_128x64]
set rings [macros_of fakeram_256x64]
if {[llength $contexts] != 4 || [llength $rings] != 8} {
    error "expected 4 context regfiles and 8 ring SRAMs, found [llength $contexts] and [llength $rings]"
}

# Context regfiles, west half
# In each row the west regfile is mirrored (pins east) and the east one upright (pins west), so the two
# face each other across 40 um of framer logic. Connections 0 to 127 sit on the north edge, 128 to 255
# on the south.
set regfile_height 33.6
set context_west [expr {$core_left + 20.0}]
set context_east [expr {$core_left + 68.0}]
foreach {name x y orient} [list \
    [lindex $contexts 0] $context_west [expr {$core_top - $regfile_height}] MY \
    [lindex $contexts 1] $context_east [expr {$core_top - $regfile_height}] R0 \
    [lindex $contexts 2] $context_west $core_bottom MY \
    [lindex $contexts 3] $context_east $core_bottom R0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Ring SRAMs, east half
# Two facing pairs a row: a mirrored SRAM and an upright one share an 8 um pin channel, and the pairs
# stand back to back. The row ends 10 um short of the east pin edge.
set ram_width 16.72
set ram_height 42.0
set channel 8.0
set row_start [expr {$core_right - 10.0 - 4 * $ram_width - 2 * $channel}]
set columns [list \
    $row_start MY \
    [expr {$row_start + $ram_width + $channel}] R0 \
    [expr {$row_start + 2 * $ram_width + $channel}] MY \
    [expr {$row_start + 3 * $ram_width + 2 * $channel}] R0]
foreach row {north south} first {0 4} {
    set y [expr {$row eq "north" ? $core_top - $ram_height : $core_bottom}]
    foreach {x orient} $columns name [lrange $rings $first [expr {$first + 3}]] {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
    }
}

foreach name [concat $contexts $rings] {
    [$block findInst $name] setPlacementStatus FIRM
}
