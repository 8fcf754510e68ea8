# Clock tree
# The skew bound keeps the tree from spending skew on timing; 25 ps leaves the port registers inside
# sign-off's 30 ps of the mean. Slew is aimed at 60 ps at the slow corner, which is sign-off's limit at
# the typical one.
export CLOCK_PORTS = clk
export CONSTRAINTS_SDC = $(REPO_DIR)/constraints/qle_lane.func.sdc
export CLOCK_REPORT = $(REPO_DIR)/build/qle_lane/clock.txt
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 25 -max_slew 60 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Timing repair margins, ps
# Before routing, hold is repaired 10 ps past zero. A scan hop between two flops on one leaf of the
# tree has about 13 ps of hold at the fast corner, so a margin above that would buffer every hop.
# After routing, hold is repaired on extracted wires to 8 ps past zero, because flat timing of the
# top reads hold inside a partition 4 to 6 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 10
export ROUTED_HOLD_SLACK_MARGIN = 8
# Setup is repaired on extracted wires to 8 ps past zero too, for the same reason: in the flat view of
# the top, with the top's clock slew at the lane's clock pin, a path inside the final lane read 4.4 ps
# worse than in the lane alone, where it had the 4 ps of a first margin.
export ROUTED_SETUP_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
# ing_valid meets a long and a short path at ing_ready, and the hold buffers there cost that setup path
# twice what they give at FF. After the routed repair, its hold buffers may go to SLVT down to the
# routed hold margin (flow/port_window.tcl).
export PORT_WINDOW_PORTS = ing_valid

# Slew repair aims 10% under the limit. On the statistics partition two nets repaired to just under
# 320 ps on estimated wires came out 1 to 4 ps over it once routed and extracted.
export SLEW_MARGIN = 10

# Routing
# Signals on M2 to M6 and clocks on M4 to M6, under the partition's M6 supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
