# Top level through placement, with the lanes and the statistics partition as hardened blocks.
# Included after flow/flow.mk, whose synthesis rule makes the netlist and whose variables name the tools.
TOP_DIR := $(BUILD_DIR)/qle_top
TOP_WORK := $(TOP_DIR)/layout
TOP_RESULTS := $(TOP_WORK)/results/asap7/qle_top/base
TOP_NETLIST ?= $(TOP_DIR)/synth/qle_top.v
TOP_SDC := $(REPO_DIR)/constraints/qle_top.func.sdc
TOP_VIEWS := $(TOP_DIR)/views

# The flow's own rules are not safe to run in parallel, so it gets one job whatever make was given.
top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/flow/qle_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_TOOL_VARIABLES) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	$(1)

.PHONY: top-floorplan top-place top-timing top-picture top-route-trial top-ir top-check top-layout

# Scripts and settings that the flow runs on the top
TOP_FLOW_FILES := $(addprefix $(REPO_DIR)/flow/qle_top/,config.mk floorplan.tcl partitions.tcl pins.tcl regions.tcl \
	tapcell.tcl pdn.tcl bumps.tcl layer_rc.tcl) \
	$(addprefix $(REPO_DIR)/flow/,dont_use.tcl pin_rows.tcl scan_swap.tcl scan_stitch.tcl write_def.tcl)

# Partition views
# The top runs on its own copy of the partitions' abstracts, so that a partition run that rewrites them
# cannot change the views halfway through a top run.
PARTITION_VIEWS := $(foreach level,qle_lane qle_stats,$(BUILD_DIR)/$(level)/abstract/$(level).lef \
	$(foreach corner,slow fast typical,$(BUILD_DIR)/$(level)/abstract/$(level)_$(corner).lib))

$(TOP_VIEWS)/copied: $(PARTITION_VIEWS)
	mkdir -p $(TOP_VIEWS)
	cp $^ $(TOP_VIEWS)/
	touch $@

# The synthesized netlist goes to the flow as its synthesis result; a new netlist, new views or a changed
# script clear all that the flow made from the old ones.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(TOP_VIEWS)/copied
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $< $@

# Floorplan, partitions, pins, taps, power grid and bumps
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_orfs,floorplan)
	cp $(TOP_RESULTS)/bumps.txt $(TOP_RESULTS)/power_sources.toml $(TOP_DIR)/

# Placement of the top's own cells, scan stitching and repair at both corners
top-place: top-floorplan
	$(call top_orfs,place place_repair_timing)
	cd $(TOP_DIR) && LEVEL=qle_top PLACED_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
		PLACED_DEF=$(TOP_DIR)/placed.def $(call run_layout_script,$(REPO_DIR)/flow/write_def.tcl) \
		> $(TOP_DIR)/write_def.log 2>&1

# Worst paths at placement in both modes, slow and fast corners, one session each
top-timing:
	for mode in func shift; do for corner in slow fast; do \
		report=$(TOP_DIR)/placed_timing_$${mode}_$$corner.txt; \
		cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
			PLACED_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
			$(call run_layout_script,$(REPO_DIR)/flow/qle_top/placed_timing.tcl) > $$report 2>&1 || exit 1; \
		echo "$$mode $$corner"; grep -E "^(wns|tns|worst)" $$report; \
	done; done

top-picture:
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen VIEW_DIR=$(TOP_VIEWS) PLACED_DEF=$(TOP_DIR)/placed.def \
		PICTURE=$(TOP_DIR)/placed.png openroad -exit -no_init -no_splash $(REPO_DIR)/flow/qle_top/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1

# Trial global route of the placed top, for the channels' capacity
top-route-trial:
	cd $(TOP_DIR) && PLACED_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb CONGESTION_REPORT=$(TOP_DIR)/congestion.rpt \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/route_trial.tcl) > $(TOP_DIR)/route_trial.log 2>&1
	grep -E "GRT-9011|^Total" $(TOP_DIR)/route_trial.log

# Static IR drop of the top's grid with assumed partition power
top-ir:
	mkdir -p $(TOP_DIR)/ir
	cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) PLACED_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
		BUMPS=$(TOP_DIR)/bumps.txt IR_DIR=$(TOP_DIR)/ir \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/ir_estimate.tcl) > $(TOP_DIR)/ir/ir.log 2>&1
	grep -E "Net  |Percentage" $(TOP_DIR)/ir/ir.log

top-check:
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py qle_top $(TOP_DIR)/placed.def

top-layout: top-place top-timing top-picture top-route-trial top-check
