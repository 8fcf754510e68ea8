# Clock tree
# The tree builder makes the top's own register trees on clk and axi_clk. The partitions' clk pins come
# off clk first, and the trunk up the column that feeds them is added afterwards, with every branch
# delayed so that all registers at the top and inside the partitions are clocked together.
export CLOCK_PORTS = clk axi_clk
export CONSTRAINTS_SDC = $(REPO_DIR)/constraints/qle_top.func.sdc
export CLOCK_REPORT = $(TOP_BUILD_DIR)/clock.txt
export PARTITION_CLOCKS = $(VIEW_DIR)/qle_lane.clock.txt $(VIEW_DIR)/qle_stats.clock.txt
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 25 -max_slew 60 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl

# Timing repair margins, ps
# Hold keeps the placement's 10 ps through the tree, repairs only misses over 30 ps at global route, whose
# clock estimate is the least true (global_route_prepare.tcl), then 14 ps on extracted wires. With 8 ps
# there, as in the partitions, sign-off read the AXI block's paths into the statistics link 7 ps worse
# than the flow did (+1.3 ps of hold at FF on the layout of dfbb310). At 20 ps the routed repair found
# 1,856 endpoints under the margin and undid both of its rounds, which left hold at -1.9 ps. Paths from
# axi_clk into clk get CROSSING_HOLD_MARGIN more from the tree on (clock_cells.tcl).
export GLOBAL_ROUTE_HOLD_SLACK_MARGIN = -30
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_prepare.tcl
export ROUTED_HOLD_SLACK_MARGIN = 14
export CROSSING_HOLD_MARGIN = 12
# Setup margin on rec_valid and rec_data, ps (clock_cells.tcl)
export RECORD_OUTPUT_MARGIN = 45
export SETUP_SLACK_MARGIN = 5
export SLEW_MARGIN = 10

# Routing
# Signals on M2 to M7; over the partitions only M7 is free, since their abstracts block M1 to M6. M8 and
# M9 hold the power mesh alone.
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
# The partitions' routed GDS are copied beside their views, so that both come from the same run. The
# SRAM macros inside them have no layout in the platform, so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(VIEW_DIR)/qle_lane.gds $(VIEW_DIR)/qle_stats.gds
export GDS_ALLOW_EMPTY = fake.*
