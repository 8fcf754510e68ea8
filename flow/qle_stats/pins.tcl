# Statistics pins
# The crossbar runs down the top column west of the partition, so each bank takes its requests on the
# west edge at its own height, with its scan chain beside them. The register link comes from the
# AXI4-Lite block in the north strip and enters at the north end.
source $::env(REPO_DIR)/flow/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set banks [llength [port_bits bank_req_val]]
set slice [expr {$core_height / $banks}]

# Bank requests and scan chains, west edge, bank 0 in the south
# Both ends of each slice stay free, which leaves room for the clock, reset and scan enable between
# banks 3 and 4.
for {set bank 0} {$bank < $banks} {incr bank} {
    set pins [list scan_in\[$bank\] bank_req_val\[$bank\] bank_req_ack\[$bank\]]
    foreach bit [lrange [port_bits bank_req_data] [expr {37 * $bank}] [expr {37 * $bank + 36}]] {
        lappend pins $bit
    }
    lappend pins scan_out\[$bank\]
    set bottom [expr {$core_bottom + $bank * $slice}]
    place_edge_pins $pins west [expr {$bottom + 6.0}] [expr {$bottom + $slice - 6.0}]
}

# Clock, reset and scan enable, west edge at mid-height
# The top's clock trunk taps the partition at this spot.
set middle [expr {$core_bottom + $core_height / 2}]
place_edge_pins clk west $middle $middle
place_edge_pins {rst_n scan_en} west [expr {$middle + 1.0}] [expr {$middle + 2.0}]

# Register link, north edge
set link {}
foreach name {reg_req_val reg_req_ack reg_req_write reg_req_addr reg_req_wdata reg_rsp_val reg_rsp_ack reg_rsp_data} {
    lappend link {*}[port_bits $name]
}
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
place_edge_pins $link north 5.0 [expr {$die_width - 5.0}]
