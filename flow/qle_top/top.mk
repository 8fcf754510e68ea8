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
	TOP_BUILD_DIR=$(TOP_DIR) \
	NUM_CORES=$(FLOW_THREADS_qle_top) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_TOOL_VARIABLES) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	$(1)

TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
TOP_GLOBAL_ROUTE := $(TOP_RESULTS)/5_1_grt.odb
TOP_FILLED := $(TOP_RESULTS)/5_3_fillcell.odb
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb

.PHONY: top-floorplan top-place top-timing top-picture top-route-trial top-ir top-check top-layout
.PHONY: top-cts top-global-route top-route top-eco top-final top-final-timing

# Scripts and settings that the flow runs on the top
TOP_FLOW_FILES := $(addprefix $(REPO_DIR)/flow/qle_top/,config.mk outline.py floorplan.tcl partitions.tcl pins.tcl \
	regions.tcl tapcell.tcl pdn.tcl bumps.tcl layer_rc.tcl scan_stitch.tcl) \
	$(addprefix $(REPO_DIR)/flow/,dont_use.tcl pin_rows.tcl scan_swap.tcl write_def.tcl)
TOP_CTS_FILES := $(addprefix $(REPO_DIR)/flow/qle_top/,route.mk cts_prepare.tcl cts_finish.tcl clock_cells.tcl \
	global_route_prepare.tcl)

# Partition views
# The top runs on its own copy of each partition's abstract, timing views, insertion delay and routed GDS,
# so that a partition run that rewrites them cannot change them halfway through a top run. New views
# restart the top from synthesis. The slow view's rule writes every view, the LEF and the insertion delay,
# and the DEF's rule writes the GDS.
PARTITION_VIEWS := $(foreach level,qle_lane qle_stats,$(call view,$(level),slow) $(BUILD_DIR)/$(level)/final.def)

$(TOP_VIEWS)/copied: $(PARTITION_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for level in qle_lane qle_stats; do \
		cp $(BUILD_DIR)/$$level/abstract/$$level.lef $(BUILD_DIR)/$$level/abstract/$${level}_*.lib $(TOP_VIEWS)/ || exit 1; \
		cp $(BUILD_DIR)/$$level/clock.txt $(TOP_VIEWS)/$$level.clock.txt || exit 1; \
		cp $(BUILD_DIR)/$$level/final.gds $(TOP_VIEWS)/$$level.gds || exit 1; \
	done
	touch $@

# The synthesized netlist goes to the flow as its synthesis result; a new netlist, new views or a changed
# script clear all that the flow made from the old ones.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(TOP_VIEWS)/copied
	$(PYTHON) $(REPO_DIR)/flow/qle_top/outline.py --config $(REPO_DIR)/flow/qle_top/config.mk \
		$(TOP_VIEWS)/qle_lane.lef $(TOP_VIEWS)/qle_stats.lef
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-6]_* $(TOP_RESULTS)/route.guide
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $< $@

# Floorplan, partitions, pins, taps, power grid and bumps
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_orfs,floorplan)
	cp $(TOP_RESULTS)/bumps.txt $(TOP_RESULTS)/power_sources.toml $(TOP_DIR)/

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement of the top's own cells, scan stitching and repair at both corners
$(TOP_PLACED): $(TOP_RESULTS)/2_floorplan.odb
	$(call top_orfs,place place_repair_timing)

$(TOP_DIR)/placed.def: $(TOP_PLACED) $(REPO_DIR)/flow/write_def.tcl
	cd $(TOP_DIR) && LEVEL=qle_top PLACED_DB=$(TOP_PLACED) PLACED_DEF=$@ \
		$(call run_layout_script,$(REPO_DIR)/flow/write_def.tcl) > $(TOP_DIR)/write_def.log 2>&1

top-place: $(TOP_DIR)/placed.def

# Clock trunk and trees, balanced to the partitions' insertion delay, then timing repair. The flow's tree
# step reads 3_place.odb, so the repaired placement goes in its place, and all later results are cleared.
$(TOP_CTS): $(TOP_PLACED) $(TOP_CTS_FILES)
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_RESULTS)/route.guide
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	$(call top_orfs,do-cts)

top-cts: $(TOP_CTS)

# Global route with timing repair. The step stops on any overflow that remains.
$(TOP_GLOBAL_ROUTE): $(TOP_CTS)
	$(call top_orfs,do-grt)

top-global-route: $(TOP_GLOBAL_ROUTE)

# Detailed route with antenna repair and a timing repair on the extracted wires, then fill cells.
# With TOP_BASE_DIR set, as for the final revision, the top is not laid out again: the routed top of that
# build, netlist and all, goes to the routed ECO below with this build's partition views.
ifeq ($(TOP_BASE_DIR),)
$(TOP_FILLED): $(TOP_GLOBAL_ROUTE) $(ROUTED_REPAIR_HOOK)
	$(call top_orfs,POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_HOOK) do-5_2_route do-5_3_fillcell)
else
TOP_BASE_RESULTS := $(TOP_BASE_DIR)/layout/results/asap7/qle_top/base

$(TOP_FILLED): $(TOP_BASE_DIR)/final.def $(TOP_VIEWS)/copied
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BASE_RESULTS)/1_* $(TOP_BASE_RESULTS)/2_floorplan.* $(TOP_BASE_RESULTS)/3_place.* \
		$(TOP_BASE_RESULTS)/4_cts.* $(TOP_BASE_RESULTS)/5_1_grt.* $(TOP_BASE_RESULTS)/route.guide $(TOP_RESULTS)/
	cp $(TOP_BASE_RESULTS)/5_route.odb $@
	mkdir -p $(TOP_DIR)/synth
	cp $(TOP_BASE_DIR)/synth/qle_top.v $(TOP_DIR)/synth/qle_top.v
	cp $(TOP_BASE_DIR)/synth.v $(TOP_DIR)/synth.v
	cp $(TOP_BASE_DIR)/bumps.txt $(TOP_BASE_DIR)/power_sources.toml $(TOP_DIR)/
endif

top-route: $(TOP_FILLED)

# Routed ECO: the partitions' pin slacks are read one corner a session, and a partition whose inputs or
# outputs still miss setup gets its clock branch lengthened or shortened by whole chain buffers, followed
# by the same timing repair as after detailed routing, with the hold margin that route.mk gives it.
TOP_ECO_FILES := $(addprefix $(REPO_DIR)/flow/qle_top/,eco.tcl eco_measure.tcl clock_cells.tcl layer_rc.tcl route.mk) \
	$(ROUTED_REPAIR_HOOK) $(REPO_DIR)/flow/vt_recovery.tcl $(REPO_DIR)/flow/port_window.tcl
TOP_ROUTED_HOLD_MARGIN := $(shell sed -n 's/^export ROUTED_HOLD_SLACK_MARGIN *= *//p' $(REPO_DIR)/flow/qle_top/route.mk)
TOP_CROSSING_HOLD_MARGIN := $(shell sed -n 's/^export CROSSING_HOLD_MARGIN *= *//p' $(REPO_DIR)/flow/qle_top/route.mk)
TOP_RECORD_OUTPUT_MARGIN := $(shell sed -n 's/^export RECORD_OUTPUT_MARGIN *= *//p' $(REPO_DIR)/flow/qle_top/route.mk)

$(TOP_ROUTED): $(TOP_FILLED) $(TOP_ECO_FILES)
	rm -f $(TOP_DIR)/eco_slack.txt
	for corner in slow fast; do \
		cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) TIMING_CORNER=$$corner ECO_INPUT=$(TOP_FILLED) \
			ECO_SLACK=$(TOP_DIR)/eco_slack.txt $(call run_layout_script,$(REPO_DIR)/flow/qle_top/eco_measure.tcl) \
			> $(TOP_DIR)/eco_measure_$$corner.log 2>&1 || exit 1; \
	done
	cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) ECO_INPUT=$(TOP_FILLED) ECO_SLACK=$(TOP_DIR)/eco_slack.txt \
		ECO_OUTPUT=$@ ECO_DRC_REPORT=$(TOP_DIR)/eco_drc.rpt ECO_REPAIR_TCL=$(ROUTED_REPAIR_HOOK) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTED_HOLD_SLACK_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
		CROSSING_HOLD_MARGIN=$(TOP_CROSSING_HOLD_MARGIN) RECORD_OUTPUT_MARGIN=$(TOP_RECORD_OUTPUT_MARGIN) ECO_NEW_VIEWS=$(if $(TOP_BASE_DIR),1,0) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/eco.tcl) > $(TOP_DIR)/eco.log 2>&1 || (tail -20 $(TOP_DIR)/eco.log; exit 1)
	grep "^ECO" $(TOP_DIR)/eco.log
	$(call top_orfs,do-5_route.sdc)

top-eco: $(TOP_ROUTED)

# Final database and DEF, then the GDS merged with the cell libraries and the partitions' GDS by the
# top's own merge, which keeps one copy of each cell that several of them hold
KLAYOUT ?= klayout
TOP_OBJECTS := $(TOP_WORK)/objects/asap7/qle_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/qle_top/base

$(TOP_FINAL): $(TOP_ROUTED) $(REPO_DIR)/flow/qle_top/merge_gds.py
	$(call top_orfs,do-finish do-klayout_tech do-klayout)
	mkdir -p $(TOP_OBJECTS)
	$(call top_orfs,print-GDS_FILES print-GDS_ALLOW_EMPTY) > $(TOP_OBJECTS)/gds_inputs.txt
	cd $(TOP_RESULTS) && $(KLAYOUT) -zz -rd tech_file=$(TOP_OBJECTS)/klayout.lyt -rd in_def=$(TOP_RESULTS)/6_final.def \
		-rd design_name=qle_top -rd in_files="$$(sed -n 's/^GDS_FILES: //p' $(TOP_OBJECTS)/gds_inputs.txt)" \
		-rd allow_empty="$$(sed -n 's/^GDS_ALLOW_EMPTY: //p' $(TOP_OBJECTS)/gds_inputs.txt)" \
		-rd work_dir=$(TOP_OBJECTS) -rd out_file=$(TOP_RESULTS)/6_final.gds -r $(REPO_DIR)/flow/qle_top/merge_gds.py \
		> $(TOP_LOGS)/6_1_merge.log 2>&1 || (tail -5 $(TOP_LOGS)/6_1_merge.log; exit 1)
	grep "^\[INFO\]" $(TOP_LOGS)/6_1_merge.log

# The GDS loses its time stamps, so that the same database always gives the same bytes.
$(TOP_DIR)/final.def: $(TOP_FINAL) $(REPO_DIR)/scripts/gds_stamp.py
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	$(PYTHON) $(REPO_DIR)/scripts/gds_stamp.py $(TOP_DIR)/final.gds

# Routed timing in both modes at the slow and fast corners, one session each, partitions by their views
$(TOP_DIR)/final_timing.txt: $(TOP_FINAL) $(REPO_DIR)/flow/qle_top/routed_timing.tcl \
		$(TOP_SDC) $(REPO_DIR)/constraints/qle_top.shift.sdc
	rm -f $@
	for mode in func shift; do for corner in slow fast; do \
		report=$(TOP_DIR)/final_timing_$${mode}_$$corner.txt; \
		cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
			FINAL_DB=$(TOP_FINAL) $(call run_layout_script,$(REPO_DIR)/flow/qle_top/routed_timing.tcl) > $$report 2>&1 || exit 1; \
		echo "$$mode $$corner" >> $@; grep -E "^(wns|tns|worst)" $$report >> $@; \
	done; done
	cat $@

top-final-timing: $(TOP_DIR)/final_timing.txt

# Routed picture, small enough to keep
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def $(REPO_DIR)/flow/picture.tcl
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen ABSTRACT_LEFS="$(TOP_VIEWS)/qle_lane.lef $(TOP_VIEWS)/qle_stats.lef" \
		PLACED_DEF=$(TOP_DIR)/final.def PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		openroad -exit -no_init -no_splash $(REPO_DIR)/flow/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1

top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final_timing.txt $(TOP_DIR)/final.png

# Worst paths at placement in both modes, slow and fast corners, one session each
top-timing:
	for mode in func shift; do for corner in slow fast; do \
		report=$(TOP_DIR)/placed_timing_$${mode}_$$corner.txt; \
		cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
			PLACED_DB=$(TOP_PLACED) \
			$(call run_layout_script,$(REPO_DIR)/flow/qle_top/placed_timing.tcl) > $$report 2>&1 || exit 1; \
		echo "$$mode $$corner"; grep -E "^(wns|tns|worst)" $$report; \
	done; done

top-picture:
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen VIEW_DIR=$(TOP_VIEWS) PLACED_DEF=$(TOP_DIR)/placed.def \
		PICTURE=$(TOP_DIR)/placed.png openroad -exit -no_init -no_splash $(REPO_DIR)/flow/qle_top/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1

# Trial global route of the placed top, for the channels' capacity
top-route-trial:
	cd $(TOP_DIR) && PLACED_DB=$(TOP_PLACED) CONGESTION_REPORT=$(TOP_DIR)/congestion.rpt \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/route_trial.tcl) > $(TOP_DIR)/route_trial.log 2>&1
	grep -E "^Total" $(TOP_DIR)/route_trial.log

# Static IR drop of the top's grid with assumed partition power: the SRAM power of the specification
# plus 1 uW for each planned cell
TOP_DROP_LIMIT = $(shell awk '$$1 == "ir_drop_pct" {print $$3}' $(REPO_DIR)/signoff/qle_top.limits.toml)
ASSUMED_PARTITION_POWER := qle_lane 0.078 qle_stats 0.100

top-ir:
	mkdir -p $(TOP_DIR)/ir
	cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) PLACED_DB=$(TOP_PLACED) \
		BUMPS=$(TOP_DIR)/bumps.txt IR_DIR=$(TOP_DIR)/ir DROP_LIMIT=$(TOP_DROP_LIMIT) \
		PARTITION_POWER="$(ASSUMED_PARTITION_POWER)" \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/ir_estimate.tcl) > $(TOP_DIR)/ir/ir.log 2>&1; \
		status=$$?; grep -E "Net  |Percentage|^CHECK" $(TOP_DIR)/ir/ir.log; exit $$status

top-check:
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py qle_top $(TOP_DIR)/placed.def
	sed -n '/^\[power\]/,$$p' $(REPO_DIR)/signoff/qle_top.toml | diff -q - $(TOP_DIR)/power_sources.toml \
		|| (echo "FAIL the feed points in signoff/qle_top.toml differ from the floorplan's bumps"; exit 1)

top-layout: top-place top-timing top-picture top-route-trial top-check
