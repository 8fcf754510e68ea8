# Statistics macros
# Eight bank slices of equal height, bank 0 in the south. Each bank's two counter regfiles stand side by
# side on the east edge at mid-height of the slice, upright, so that their pins (west edge, M4) face
# west. The western one faces the bank's logic and the eastern one a 6 um pin channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Counter regfiles by bank, in name order within the bank
set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        if {![regexp {bank(\d+)} [$inst getName] -> bank]} {
            error "counter regfile [$inst getName] names no bank"
        }
        dict lappend regfiles $bank [$inst getName]
    }
}
set banks [dict size $regfiles]
set slice [expr {$core_height / $banks}]

set regfile_width 8.36
set regfile_height 33.6
set channel 6.0
set east_x [expr {$core_right - $regfile_width}]
set west_x [expr {$east_x - $channel - $regfile_width}]
dict for {bank names} $regfiles {
    if {[llength $names] != 2} {
        error "bank $bank has [llength $names] counter regfiles"
    }
    lassign [lsort -dictionary $names] west east
    set y [expr {$core_bottom + $bank * $slice + ($slice - $regfile_height) / 2}]
    place_macro -macro_name $west -location [list $west_x $y] -orientation R0
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0
    [$block findInst $west] setPlacementStatus FIRM
    [$block findInst $east] setPlacementStatus FIRM
}
