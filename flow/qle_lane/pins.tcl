# Lane pins
# Data enters on the west edge and leaves on the east edge, where the top column runs. Every lane has
# the same pins in the same places, so the top's column sees its four lanes alike.
source $::env(REPO_DIR)/flow/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Ingress, west edge
set ingress {}
foreach name {ing_valid ing_ready ing_first ing_dir ing_conn ing_bytes ing_data} {
    lappend ingress {*}[port_bits $name]
}
place_edge_pins $ingress west 8.0 [expr {$die_height - 8.0}]

# Completion slots, east edge below the clock
# Each slot keeps its valid, ack, occupancy (where the lane has it) and word together, so the crossbar
# takes one slot at a time.
set completion {}
set slots [llength [port_bits cmp_req_val]]
set occupancy {}
if {[$block findBTerm {cmp_req_occ[0]}] ne "NULL"} {
    set occupancy [port_bits cmp_req_occ]
}
for {set slot 0} {$slot < $slots} {incr slot} {
    lappend completion cmp_req_val\[$slot\] cmp_req_ack\[$slot\]
    foreach bit [lrange $occupancy [expr {3 * $slot}] [expr {3 * $slot + 2}]] {
        lappend completion $bit
    }
    foreach bit [lrange [port_bits cmp_req_data] [expr {37 * $slot}] [expr {37 * $slot + 36}]] {
        lappend completion $bit
    }
}
set scan [concat [port_bits scan_in] [port_bits scan_out]]
place_edge_pins [concat $scan $completion] east 4.0 [expr {$die_height / 2 - 3.0}]

# Clock, reset and scan enable, east edge at mid-height
# The top's clock trunk taps every lane at this one spot.
place_edge_pins clk east [expr {$die_height / 2}] [expr {$die_height / 2}]
place_edge_pins {rst_n scan_en} east [expr {$die_height / 2 + 1.0}] [expr {$die_height / 2 + 2.0}]

# Register link and slow-query records, east edge above the clock
set upper {}
foreach name {reg_req_val reg_req_ack reg_req_write reg_req_addr reg_req_wdata reg_rsp_val reg_rsp_ack reg_rsp_data
              slow_req_val slow_req_ack slow_req_data} {
    lappend upper {*}[port_bits $name]
}
place_edge_pins $upper east [expr {$die_height / 2 + 3.0}] [expr {$die_height - 4.0}]
