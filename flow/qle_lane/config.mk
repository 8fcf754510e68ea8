export DESIGN_NAME = qle_lane
export DESIGN_NICKNAME = qle_lane
export PLATFORM = asap7

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
export REPO_DIR := $(abspath $(LEVEL_DIR)/../..)

# Netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/qle_lane.func.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# A 2.16 um margin puts the core edges on both the row grid and the M4 track grid, so macros can sit
# flush with them; the pins sit on the die edge.
export DIE_AREA = 0 0 204.12 131.76
export CORE_AREA = 2.16 2.16 201.96 129.60
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# Effort of placement, repair, clock tree and routing
# At the normal effort the lane's routed repair stopped 18 ps short at the slow corner, on paths of
# 25 to 30 gates through the tracker and hasher stage; the high effort rebuilds that logic again after
# placement and met with less cell area.
export LAYOUT_EFFORT = high

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing, kept apart so that a change there restarts the flow at the tree
include $(LEVEL_DIR)/route.mk
