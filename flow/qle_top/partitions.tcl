# Top floorplan
# Data flows west to east. Ingress crosses a strip of port buffers into the four lanes, stacked with
# lane 0 in the south. The lanes hand their completions and records east across a plain channel to the
# top column, which holds the crossbar, the record merge and the clock trunk. The crossbar feeds the
# statistics partition east of the column, each bank at its own height, and the AXI4-Lite block sits in
# the north strip above the statistics partition.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set lane [$db findMaster qle_lane]
set stats [$db findMaster qle_stats]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set stats_width [expr {[$stats getWidth] / double($dbu)}]
set stats_height [expr {[$stats getHeight] / double($dbu)}]

# Partition origins lie on the M4 and M5 track pitch (0.048 um), so a partition's edge pins fall on the
# top's tracks. The lanes start 2.16 um up, the first height on both that pitch and the row grid.
proc on_grid {value pitch} {
    expr {round(ceil($value / $pitch - 1e-6)) * $pitch}
}

set port_strip 5.4
set channel 5.04
set column_width 25.92
set bottom 2.16

# Partition positions
set lane_x [on_grid [expr {$core_left + $port_strip}] 0.048]
set lane_right [expr {$lane_x + $lane_width}]
set lanes_top [expr {$bottom + 4 * $lane_height + 3 * $channel}]
set column_left [expr {$lane_right + $channel}]
set column_right [expr {$column_left + $column_width}]
set stats_x [on_grid [expr {$column_right + $channel}] 0.048]
set stats_right [expr {$stats_x + $stats_width}]
set stats_top [expr {$bottom + $stats_height}]
set north_strip_bottom [expr {$stats_top + $channel}]

# The north strip keeps at least 20 um for the AXI4-Lite side and its pins' buffers.
if {$stats_right > $core_right || $lanes_top > $core_top || $north_strip_bottom + 20.0 > $core_top} {
    error [format "partitions do not fit the core: statistics right edge %.3f, lanes top %.3f, north strip from %.3f" \
        $stats_right $lanes_top $north_strip_bottom]
}

# Lanes, lane 0 in the south, then the statistics partition east of the column
for {set index 0} {$index < 4} {incr index} {
    set lane_y [expr {$bottom + $index * ($lane_height + $channel)}]
    place_macro -macro_name u_lane$index -location [list $lane_x $lane_y] -orientation R0 -exact
}
place_macro -macro_name u_stats -location [list $stats_x $bottom] -orientation R0 -exact

foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_stats} {
    [$block findInst $name] setPlacementStatus FIRM
}

# Plain channels
# Hard blockages keep cells out of the channels between the lanes, between the lanes and the column,
# between the column and the statistics partition, and above the statistics partition. The router still
# uses them.
for {set index 1} {$index < 4} {incr index} {
    set gap_top [expr {$bottom + $index * ($lane_height + $channel)}]
    create_blockage -region [list $lane_x [expr {$gap_top - $channel}] $lane_right $gap_top]
}
create_blockage -region [list $lane_right $bottom $column_left $lanes_top]
create_blockage -region [list $column_right $bottom $stats_x $north_strip_bottom]
create_blockage -region [list $stats_x $stats_top $stats_right $north_strip_bottom]

puts [format "Floorplan: lanes at x %.3f, column %.3f to %.3f, statistics at x %.3f, north strip from y %.3f" \
    $lane_x $column_left $column_right $stats_x $north_strip_bottom]

source $::env(REPO_DIR)/flow/qle_top/pins.tcl
source $::env(REPO_DIR)/flow/qle_top/regions.tcl
