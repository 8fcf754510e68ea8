# Top pins
source $::env(REPO_DIR)/flow/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ingress, west edge
# Each pin lines up with its lane's own pin, so the wire runs straight across the port strip on M4.
for {set index 0} {$index < 4} {incr index} {
    set lane_inst [$block findInst u_lane$index]
    set lane_y [expr {[lindex [$lane_inst getLocation] 1] / double($dbu)}]
    foreach name {valid ready first dir conn bytes data} {
        foreach pin [port_bits ing${index}_$name] {
            regsub {^ing\d+_} $pin ing_ lane_pin
            set box [[lindex [[[$lane_inst getMaster] findMTerm $lane_pin] getMPins] 0] getBBox]
            set y [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            place_edge_pins $pin west $y $y
        }
    }
}

# Clock, reset and scan, south edge under the column
# The clock trunk starts at clk and runs north up the column. Scan inputs lie west of it, towards the
# first lane's scan pins, and scan outputs east of it.
set column_middle [expr {($column_left + $column_right) / 2.0}]
place_edge_pins clk south $column_middle $column_middle
place_edge_pins {rst_n scan_en} south [expr {$column_middle + 1.0}] [expr {$column_middle + 2.0}]
place_edge_pins [port_bits scan_in] south [expr {$column_middle - 10.0}] [expr {$column_middle - 2.0}]
place_edge_pins [port_bits scan_out] south [expr {$column_middle + 3.0}] [expr {$column_middle + 10.0}]

# AXI4-Lite, north edge above the north strip
set axi_pins {axi_clk axi_rst_n}
foreach name {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
              s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
              s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp} {
    lappend axi_pins {*}[port_bits $name]
}
place_edge_pins $axi_pins north [expr {$stats_x + 1.0}] [expr {$die_right - 2.0}]

# Slow-query records, east edge at the north end, beside the record merge
set record_pins [concat rec_valid rec_ready [port_bits rec_data]]
place_edge_pins $record_pins east [expr {$north_strip_bottom + 1.0}] [expr {$die_top - 2.0}]
