export DESIGN_NAME = qle_top
export DESIGN_NICKNAME = qle_top
export PLATFORM = asap7

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
export REPO_DIR := $(abspath $(LEVEL_DIR)/../..)

# The top's build folder comes from the project's make, which copies the partitions' views into it.
TOP_BUILD_DIR ?= $(REPO_DIR)/build/qle_top
VIEW_DIR = $(TOP_BUILD_DIR)/views

# Netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/qle_top.func.sdc

# Libraries, with the partitions as hardened blocks
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(VIEW_DIR)/qle_lane.lef $(VIEW_DIR)/qle_stats.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/qle_lane_slow.lib $(VIEW_DIR)/qle_stats_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/qle_lane_fast.lib $(VIEW_DIR)/qle_stats_fast.lib

# M8 and M9 carry the power mesh and need a resistance in every stage.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/layer_rc.tcl

# Floorplan
# The die is the partitions' outlines (lane 204.12 x 131.76 um, statistics 54.27 x 419.04 um) plus the
# port strip, the channels, the top column and the north strip, with a core margin of 1.08 um.
# outline.py derives both areas from the partitions' abstracts, and the top stops before its floorplan
# where they differ from these.
export DIE_AREA = 0 0 303.12 546.48
export CORE_AREA = 1.08 1.08 302.04 545.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl

# Placement
# Port buffers are LVT: the port budgets leave them time, and SLVT is held to 28% of the top's cells.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export TNS_END_PERCENT = 100

# Hold is repaired with 10 ps in hand, because the clocks stay ideal until the tree is built.
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing, kept apart so that a change there restarts the flow at the tree
include $(LEVEL_DIR)/route.mk
