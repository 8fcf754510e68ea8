# Tools of the flow, and the options that are their own
SYNTHESIS := gatesyn
PLACE_ROUTE := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesize LEVEL, OUT_DIR, THREADS, SDC, WORDS: one level from RTL to a flat netlist
synthesize = $(SYNTHESIS) $(REPO_DIR)/tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# Layout steps run under OpenROAD-flow-scripts, with the place-and-route tool as its OpenROAD.
FLOW_TOOL_VARIABLES = OPENROAD_EXE=$(REPO_DIR)/tools/place_route.sh

# Partitions repair timing again on the extracted wires after detailed routing, with the tool's own
# routed repair.
ROUTED_REPAIR_HOOK = $(REPO_DIR)/tools/routed_repair.tcl
PARTITION_TOOL_VARIABLES = $(FLOW_TOOL_VARIABLES) POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_HOOK)

# Timer helpers for the layout scripts: routed extraction and mean register clock arrival
export TIMER_TCL := $(REPO_DIR)/tools/timer.tcl

# run_layout_script SCRIPT: an OpenROAD Tcl script, run by the place-and-route tool; it reads its
# arguments from the environment.
run_layout_script = $(PLACE_ROUTE) -exit -no_init -no_splash $(1)
