# Pin placement procedures for every level

# Port bits in index order, by bus name
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Ports spread evenly along one die edge, from the first coordinate to the second: bottom to top on
# the west and east edges (M4), left to right on the north and south edges (M5).
proc place_edge_pins {pins edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set layer M4 }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set layer M4 }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set layer M5 }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set layer M5 }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
