# Synthesis and physical flow of the three levels, included by the top Makefile
REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(REPO_DIR)/tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LEVELS := qle_lane qle_stats qle_top
BUILD_DIR := $(REPO_DIR)/build

# Threads of each early sign-off run; CI runs the three levels side by side
EARLY_THREADS ?= 4

# Routed pictures, microns a pixel
PICTURE_RESOLUTION ?= 0.4

# Threads for each run. A layout repeats exactly only at the thread count it was made with, so each
# level keeps the count of its recorded layout; FLOW_THREADS on the command line overrides all three.
SYNTH_THREADS ?= 4
FLOW_THREADS_qle_lane := 8
FLOW_THREADS_qle_stats := 6
FLOW_THREADS_qle_top := 8
ifdef FLOW_THREADS
FLOW_THREADS_qle_lane := $(FLOW_THREADS)
FLOW_THREADS_qle_stats := $(FLOW_THREADS)
FLOW_THREADS_qle_top := $(FLOW_THREADS)
endif

# Platform cells that the flow must never pick: those that crowd the routing, DFFHQx4 (no scan twin),
# the asynchronous-reset flop (none either) and the clock gates, of which the RTL instantiates its own.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

.PHONY: $(addprefix synth-,$(LEVELS)) early-qle_top
.PHONY: $(foreach step,floorplan place cts global-route route final timing abstract picture check early,$(addprefix $(step)-,qle_lane qle_stats))

# Hook scripts that every level's flow sources
FLOW_HOOKS := $(addprefix $(REPO_DIR)/flow/,dont_use.tcl pin_rows.tcl partition_pdn.tcl scan_swap.tcl scan_stitch.tcl)
CTS_HOOKS := $(addprefix $(REPO_DIR)/flow/,cts_prepare.tcl cts_finish.tcl scan_reorder.tcl)

# RTL_DIR holds the RTL and design descriptions that synthesis reads: the repository itself, or the final
# revision's patched copy (eco/eco.mk).
RTL_DIR ?= $(REPO_DIR)

# level_files LEVEL: the RTL of one level, as its design description lists it, relative to RTL_DIR
level_files = $(shell $(PYTHON) $(RTL_DIR)/scripts/design_files.py $(1))
results_dir = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
placed_db = $(call results_dir,$(1))/3_6_place_repair_timing.odb
cts_db = $(call results_dir,$(1))/4_cts.odb
global_route_db = $(call results_dir,$(1))/5_1_grt.odb
route_db = $(call results_dir,$(1))/5_route.odb
final_db = $(call results_dir,$(1))/6_final.odb
view = $(BUILD_DIR)/$(1)/abstract/$(1)_$(2).lib

# The top takes the partitions as hardened blocks, with the views of their routed layouts.
views_qle_top = $(call view,qle_lane,slow) $(call view,qle_stats,slow)
blackboxes_qle_top = blackbox:qle_lane=$(call view,qle_lane,slow) blackbox:qle_stats=$(call view,qle_stats,slow)
abstract_lefs_qle_top = $(BUILD_DIR)/qle_lane/abstract/qle_lane.lef $(BUILD_DIR)/qle_stats/abstract/qle_stats.lef

# orfs LEVEL, TARGETS: OpenROAD-flow-scripts on one level, from the synthesized netlist. Its own rules
# are not safe to run in parallel, so it gets one job whatever make was given.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
	CLOCK_REPORT=$(BUILD_DIR)/$(1)/clock.txt \
	NUM_CORES=$(FLOW_THREADS_$(1)) \
	SYNTH_NETLIST_FILES=$(BUILD_DIR)/$(1)/synth/$(1).v \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(PARTITION_TOOL_VARIABLES) \
	-o $(call results_dir,$(1))/1_2_yosys.v -o $(call results_dir,$(1))/1_2_yosys.sdc \
	$(2)

define level_rules

# Synthesis
$(BUILD_DIR)/$(1)/synth/$(1).v: $(addprefix $(RTL_DIR)/,$(call level_files,$(1))) $(REPO_DIR)/constraints/$(1).func.sdc $(REPO_DIR)/tools/synth.tcl $(views_$(1))
	mkdir -p $(BUILD_DIR)/$(1)/synth $(BUILD_DIR)/flow
	rm -rf $(BUILD_DIR)/$(1)/synth/stages
	cd $(RTL_DIR) && $(call synthesize,$(1),$(BUILD_DIR)/$(1)/synth,$(SYNTH_THREADS),constraints/$(1).func.sdc,$(blackboxes_$(1)) $(call level_files,$(1))) \
		> $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; exit 1)
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $$@ --level $(1) --record $(BUILD_DIR)/flow/cells.txt
	cp $$@ $(BUILD_DIR)/$(1)/synth.v

synth-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v

endef

# Macro views that the layout scripts of the partitions read
ECO_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x64.lib)
ECO_MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_128x64.lef fakeram_256x64.lef)

# Closure ECO after routing (flow/closure_eco.tcl, flow/closure_apply.tcl), timed in the open timer one
# corner a session, as sign-off times. Setup keeps 8 ps, because the flat view of the top read a path
# inside the final lane 4.4 ps worse than the lane alone; hold keeps 6 ps, because flat timing reads hold
# inside a partition 4 to 6 ps worse than the partition alone; the clock spread stays 2 ps inside its
# bound of 5% of the period.
CLOSURE_MARGINS := CLOSURE_SETUP_MARGIN=8 CLOSURE_HOLD_MARGIN=6 CLOSURE_CLOCK_MARGIN=2
OPEN_TIMER := openroad -exit -no_init -no_splash

define layout_rules

# Hand the netlist to the flow as its synthesis result. The flow is told not to remake that result, so a
# new netlist or a changed script clears all that the flow made from the old one.
$(call results_dir,$(1))/1_2_yosys.v: $(BUILD_DIR)/$(1)/synth/$(1).v $(REPO_DIR)/constraints/$(1).func.sdc \
		$(filter-out %/route.mk,$(wildcard $(REPO_DIR)/flow/$(1)/*)) $(FLOW_HOOKS)
	mkdir -p $(call results_dir,$(1))
	rm -f $(call results_dir,$(1))/[1-6]_*
	cp $(REPO_DIR)/constraints/$(1).func.sdc $(call results_dir,$(1))/1_2_yosys.sdc
	cp $$< $$@

# Floorplan, macros, pins, taps, power grid and scan swap
$(call results_dir,$(1))/2_floorplan.odb: $(call results_dir,$(1))/1_2_yosys.v
	$(call orfs,$(1),floorplan)

floorplan-$(1): $(call results_dir,$(1))/2_floorplan.odb

# Placement with scan stitching and repair, and a DEF for the checks, pictures and sign-off
$(call placed_db,$(1)): $(call results_dir,$(1))/2_floorplan.odb
	$(call orfs,$(1),place place_repair_timing)

$(BUILD_DIR)/$(1)/placed.def: $(call placed_db,$(1)) $(REPO_DIR)/flow/write_def.tcl
	cd $(BUILD_DIR)/$(1) && PLACED_DB=$(call placed_db,$(1)) PLACED_DEF=$$@ \
		$(call run_layout_script,$(REPO_DIR)/flow/write_def.tcl) > $(BUILD_DIR)/$(1)/write_def.log 2>&1

place-$(1): $(BUILD_DIR)/$(1)/placed.def

# Clock tree. The flow's tree step reads 3_place.odb, which it takes from before the placement repair,
# so the repaired placement goes in its place, and all later results are cleared.
$(call cts_db,$(1)): $(call placed_db,$(1)) $(CTS_HOOKS) $(REPO_DIR)/flow/$(1)/route.mk
	rm -f $(call results_dir,$(1))/[456]_* $(call results_dir,$(1))/route.guide
	cp $(call placed_db,$(1)) $(call results_dir,$(1))/3_place.odb
	$(call orfs,$(1),do-cts)

cts-$(1): $(call cts_db,$(1))

# Global route with timing repair. The step stops on any overflow that remains.
$(call global_route_db,$(1)): $(call cts_db,$(1))
	$(call orfs,$(1),do-grt)

global-route-$(1): $(call global_route_db,$(1))

# Detailed route with antenna repair and a timing repair on the extracted wires, then fill cells. A later
# revision (TOP_BASE_DIR set) then gets the base's insertion delay on the routed database.
$(call route_db,$(1)): $(call global_route_db,$(1)) $(ROUTED_REPAIR_HOOK) $(REPO_DIR)/flow/vt_recovery.tcl \
		$(REPO_DIR)/flow/port_window.tcl $(TIMER_TCL) $(REPO_DIR)/flow/closure_eco.tcl $(REPO_DIR)/flow/closure_apply.tcl \
		$(REPO_DIR)/flow/write_def.tcl $(REPO_DIR)/constraints/$(1).func.sdc \
		$(if $(TOP_BASE_DIR),$(REPO_DIR)/flow/insertion_eco.tcl $(REPO_DIR)/flow/qle_top/clock_cells.tcl \
			$(BUILD_DIR)/$(1)/base_insertion.txt)
	$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(if $(TOP_BASE_DIR),cd $(BUILD_DIR)/$(1) && REPO_DIR=$(REPO_DIR) ECO_DB=$$@ \
		ECO_SDC=$(REPO_DIR)/constraints/$(1).func.sdc CLOCK_PORT=clk \
		INSERTION_BASE=$(BUILD_DIR)/$(1)/base_insertion.txt ECO_DRC_REPORT=$(BUILD_DIR)/$(1)/insertion_drc.rpt \
		ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" $(call run_layout_script,$(REPO_DIR)/flow/insertion_eco.tcl) \
		> $(BUILD_DIR)/$(1)/insertion_eco.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/insertion_eco.log; rm -f $$@; exit 1; }; \
		grep "^Insertion" $(BUILD_DIR)/$(1)/insertion_eco.log)
	mkdir -p $(BUILD_DIR)/$(1)/closure
	cd $(BUILD_DIR)/$(1) && PLACED_DB=$$@ PLACED_DEF=$(BUILD_DIR)/$(1)/closure/routed.def \
		$(call run_layout_script,$(REPO_DIR)/flow/write_def.tcl) > $(BUILD_DIR)/$(1)/closure/write_def.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/$(1)/closure/write_def.log; rm -f $$@; exit 1; }
	for corner in slow fast; do \
		cd $(BUILD_DIR)/$(1) && ECO_CORNER=$$$$corner ECO_DEF=$(BUILD_DIR)/$(1)/closure/routed.def \
			CONSTRAINTS_SDC=$(REPO_DIR)/constraints/$(1).func.sdc CLOSURE_CHANGES=$(BUILD_DIR)/$(1)/closure/changes.txt \
			ECO_MACRO_LEFS="$(ECO_MACRO_LEFS)" ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" $(CLOSURE_MARGINS) \
			$(OPEN_TIMER) $(REPO_DIR)/flow/closure_eco.tcl > $(BUILD_DIR)/$(1)/closure/$$$$corner.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/$(1)/closure/$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	grep -h "^Closure" $(BUILD_DIR)/$(1)/closure/slow.log $(BUILD_DIR)/$(1)/closure/fast.log
	cd $(BUILD_DIR)/$(1) && ECO_DB=$$@ CLOSURE_CHANGES=$(BUILD_DIR)/$(1)/closure/changes.txt \
		ECO_DRC_REPORT=$(BUILD_DIR)/$(1)/closure/drc.rpt ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" \
		$(call run_layout_script,$(REPO_DIR)/flow/closure_apply.tcl) > $(BUILD_DIR)/$(1)/closure/apply.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/$(1)/closure/apply.log; rm -f $$@; exit 1; }
	grep "^Closure" $(BUILD_DIR)/$(1)/closure/apply.log

route-$(1): $(call route_db,$(1))

# A later revision's target for the insertion ECO: the base's routed partition, measured as the
# insertion ECO measures the later one
$(BUILD_DIR)/$(1)/base_insertion.txt: $(if $(TOP_BASE_DIR),$(dir $(TOP_BASE_DIR))$(1)/orfs/results/asap7/$(1)/base/6_final.odb) \
		$(REPO_DIR)/flow/insertion_measure.tcl $(REPO_DIR)/constraints/$(1).func.sdc $(TIMER_TCL)
	mkdir -p $(BUILD_DIR)/$(1)
	cd $(BUILD_DIR)/$(1) && REPO_DIR=$(REPO_DIR) LEVEL=$(1) BASE_DB=$$< ECO_SDC=$(REPO_DIR)/constraints/$(1).func.sdc \
		CLOCK_PORT=clk INSERTION_BASE=$$@ ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" \
		$(call run_layout_script,$(REPO_DIR)/flow/insertion_measure.tcl) > $(BUILD_DIR)/$(1)/insertion_measure.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/$(1)/insertion_measure.log; rm -f $$@; exit 1; }
	grep "^Insertion" $(BUILD_DIR)/$(1)/insertion_measure.log

# Final database, DEF and GDS, at the paths that sign-off reads
$(call final_db,$(1)): $(call route_db,$(1))
	$(call orfs,$(1),do-finish do-gds)

# The GDS loses its time stamps, so that the same database always gives the same bytes.
$(BUILD_DIR)/$(1)/final.def: $(call final_db,$(1)) $(REPO_DIR)/scripts/gds_stamp.py
	cp $(call results_dir,$(1))/6_final.def $$@
	cp $(call results_dir,$(1))/6_final.gds $(BUILD_DIR)/$(1)/final.gds
	$(PYTHON) $(REPO_DIR)/scripts/gds_stamp.py $(BUILD_DIR)/$(1)/final.gds

# Abstract views for the top from the routed layout, one corner a session, from the constraints without
# their port drivers. Each session also records the mean clock arrival at the registers, which the top's
# tree is balanced to.
$(call view,$(1),slow): $(call final_db,$(1)) $(REPO_DIR)/flow/abstract.tcl $(REPO_DIR)/constraints/$(1).func.sdc
	mkdir -p $(BUILD_DIR)/$(1)/abstract
	grep -v "^set_driving_cell" $(REPO_DIR)/constraints/$(1).func.sdc > $(BUILD_DIR)/$(1)/abstract/$(1).view.sdc
	echo "# $(1): mean clock arrival at the registers, ps (routed, extracted)" > $(BUILD_DIR)/$(1)/clock.txt
	for corner in fast typical slow; do \
		cd $(BUILD_DIR)/$(1) && LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_DIR=$(BUILD_DIR)/$(1)/abstract \
			VIEW_SDC=$(BUILD_DIR)/$(1)/abstract/$(1).view.sdc FINAL_DB=$(call final_db,$(1)) \
			CLOCK_REPORT=$(BUILD_DIR)/$(1)/clock.txt \
			$(call run_layout_script,$(REPO_DIR)/flow/abstract.tcl) > $(BUILD_DIR)/$(1)/abstract/$$$$corner.log 2>&1 || exit 1; \
	done

abstract-$(1): $(call view,$(1),slow)

# Routed timing in both modes at the slow and fast corners, one session each
$(BUILD_DIR)/$(1)/final_timing.txt: $(call final_db,$(1)) $(REPO_DIR)/flow/routed_timing.tcl \
		$(REPO_DIR)/constraints/$(1).func.sdc $(REPO_DIR)/constraints/$(1).shift.sdc
	rm -f $$@
	for mode in func shift; do for corner in slow fast; do \
		report=$(BUILD_DIR)/$(1)/final_timing_$$$${mode}_$$$$corner.txt; \
		cd $(BUILD_DIR)/$(1) && LEVEL=$(1) REPO_DIR=$(REPO_DIR) TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner \
			FINAL_DB=$(call final_db,$(1)) $(call run_layout_script,$(REPO_DIR)/flow/routed_timing.tcl) > $$$$report 2>&1 || exit 1; \
		echo "$$$$mode $$$$corner" >> $$@; grep -E "^(wns|tns|worst)" $$$$report >> $$@; \
	done; done
	cat $$@

# Routed layout picture, small enough to keep
$(BUILD_DIR)/$(1)/final.png: $(BUILD_DIR)/$(1)/final.def $(REPO_DIR)/flow/picture.tcl
	cd $(BUILD_DIR)/$(1) && QT_QPA_PLATFORM=offscreen ABSTRACT_LEFS="" PLACED_DEF=$(BUILD_DIR)/$(1)/final.def \
		PICTURE=$$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -exit -no_init -no_splash $(REPO_DIR)/flow/picture.tcl \
		> $(BUILD_DIR)/$(1)/final_picture.log 2>&1

# Routed layout at the paths that sign-off reads, its views for the top, its timing and its picture
final-$(1): $(BUILD_DIR)/$(1)/final.def $(call view,$(1),slow) $(BUILD_DIR)/$(1)/final_timing.txt $(BUILD_DIR)/$(1)/final.png

# Timing at the slow corner with the sign-off constraints
timing-$(1): $(call placed_db,$(1))
	cd $(BUILD_DIR)/$(1) && LEVEL=$(1) REPO_DIR=$(REPO_DIR) PLACED_DB=$(call placed_db,$(1)) \
		$(call run_layout_script,$(REPO_DIR)/flow/placed_timing.tcl) > $(BUILD_DIR)/$(1)/placed_timing.txt 2>&1
	grep -E "^(wns|tns|worst)" $(BUILD_DIR)/$(1)/placed_timing.txt

# Layout picture
picture-$(1): $(BUILD_DIR)/$(1)/placed.def
	cd $(BUILD_DIR)/$(1) && QT_QPA_PLATFORM=offscreen ABSTRACT_LEFS="$(abstract_lefs_$(1))" PLACED_DEF=$(BUILD_DIR)/$(1)/placed.def \
		PICTURE=$(BUILD_DIR)/$(1)/placed.png openroad -exit -no_init -no_splash $(REPO_DIR)/flow/picture.tcl \
		> $(BUILD_DIR)/$(1)/picture.log 2>&1

# Floorplan, scan and threshold targets on the placed design
# The SLVT share is only printed here. Threshold recovery after routing gives cells back to LVT, so the
# share is judged on the final layout (vt-LEVEL of make signoff).
check-$(1): $(BUILD_DIR)/$(1)/placed.def
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py $(1) $(BUILD_DIR)/$(1)/placed.def
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $(BUILD_DIR)/$(1)/placed.def --level $(1).placed \
		| sed -e 's/^MISS /placed, not judged: /' -e 's/^CHECK [A-Z]*/placed, not judged:/'

# Constraints and taps before routing
early-$(1): $(BUILD_DIR)/$(1)/placed.def
	cd $(REPO_DIR) && signoff run signoff/$(1).toml -j $(EARLY_THREADS) --early build/$(1)/placed.def

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The partitions run the flow here; the top has its own rules in flow/qle_top/top.mk.
PARTITIONS := qle_lane qle_stats
$(foreach level,$(PARTITIONS),$(eval $(call layout_rules,$(level))))

early-qle_top:
	cd $(REPO_DIR) && signoff run signoff/qle_top.toml -j $(EARLY_THREADS) --early build/qle_top/placed.def
