# Final revision: the literal normalization patch on a copy of the RTL, its synthesis and its unit testbench
REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
SYNTH_THREADS ?= 4
BUILD_DIR ?= $(REPO_DIR)/build

FINAL_DIR := $(BUILD_DIR)/final
FINAL_PATCH := $(REPO_DIR)/eco/final.patch
FINAL_SOURCES := $(shell find $(REPO_DIR)/rtl $(REPO_DIR)/designs -type f) $(REPO_DIR)/scripts/design_files.py \
	$(REPO_DIR)/constraints/qle_lane.func.sdc
BASE_NETLIST := $(BUILD_DIR)/qle_lane/synth/qle_lane.v
FINAL_NETLIST := $(FINAL_DIR)/qle_lane/synth/qle_lane.v
LITERAL_TB_DIR := $(BUILD_DIR)/eco/literal_tb

.PHONY: eco-final eco-check final-designs bench-final final-layout final-handoff signoff-final final-own-signoff \
	final-ingress-window

# Patched copy of the RTL. Git is kept from finding a work tree above the copy, where it would apply the
# patch to that tree instead.
$(FINAL_DIR)/applied: $(FINAL_PATCH) $(FINAL_SOURCES)
	rm -rf $(FINAL_DIR)/rtl $(FINAL_DIR)/designs $(FINAL_DIR)/scripts $(FINAL_DIR)/constraints
	mkdir -p $(FINAL_DIR)/scripts
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/designs $(REPO_DIR)/constraints $(FINAL_DIR)/
	cp $(REPO_DIR)/scripts/design_files.py $(FINAL_DIR)/scripts/
	cd $(FINAL_DIR) && GIT_CEILING_DIRECTORIES=$(BUILD_DIR) git apply -p1 --whitespace=nowarn $(FINAL_PATCH)
	touch $@

# Design descriptions of the final revision for sign-off (-D rev=final), naming the copy's RTL
FINAL_DESIGNS := $(foreach level,qle_lane qle_stats qle_top,$(FINAL_DIR)/json/$(level).json)

$(FINAL_DIR)/json/%.json: $(FINAL_DIR)/applied $(REPO_DIR)/scripts/final_design.py
	$(PYTHON) $(REPO_DIR)/scripts/final_design.py $* --final-dir $(FINAL_DIR) --repo $(REPO_DIR)

final-designs: $(FINAL_DESIGNS)

# Testbench on the final revision, every run
bench-final: $(FINAL_DESIGNS)
	$(REPO_DIR)/tb/run.sh --final

# The flow on the patched copy: the same rules as the base, in a build folder of its own. A sub-make runs
# them with BUILD_DIR and RTL_DIR set to the copy. The partitions are laid out again inside their frozen
# outlines, pins and macros; the top is the base's routed top, taken through its routed ECO with the
# final partitions' views (TOP_BASE_DIR).
final_flow = $(MAKE) --no-print-directory BUILD_DIR=$(FINAL_DIR) RTL_DIR=$(FINAL_DIR) TOP_BASE_DIR=$(TOP_DIR) $(1)

# Synthesis of the patched lane, with the flow's own settings
$(FINAL_NETLIST): $(FINAL_DIR)/applied $(REPO_DIR)/tools/synth.tcl
	$(call final_flow,synth-qle_lane)

# The final revision's layouts: partitions to GDS side by side, their views, then the top. The base's
# layouts come first, since the final revision is held to their outlines, pins and macros.
final-layout: $(FINAL_DIR)/applied $(FINAL_DESIGNS) $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def)
	$(call final_flow,layout)

# Base and final cell count and standard-cell area of the lane, and the growth
eco-final: $(BASE_NETLIST) $(FINAL_NETLIST) $(FINAL_DESIGNS)
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $(BASE_NETLIST) --level qle_lane.base > $(FINAL_DIR)/base_cells.txt
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $(FINAL_NETLIST) --level qle_lane.final > $(FINAL_DIR)/final_cells.txt
	@head -1 $(FINAL_DIR)/base_cells.txt
	@head -1 $(FINAL_DIR)/final_cells.txt
	@$(PYTHON) -c 'import re, sys; \
		base, final = [re.search(r"cells (\d+)  area ([\d.]+)", open(name).readline()).groups() for name in sys.argv[1:]]; \
		print("growth: cells %+.1f%%, area %+.1f%%" % (100 * (int(final[0]) / int(base[0]) - 1), \
		      100 * (float(final[1]) / float(base[1]) - 1)))' \
		$(FINAL_DIR)/base_cells.txt $(FINAL_DIR)/final_cells.txt

# Unit testbench of the normalizer, on the patched copy
eco-check: $(FINAL_DIR)/applied $(REPO_DIR)/eco/literal_tb/literal_tb.sv
	mkdir -p $(LITERAL_TB_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module literal_tb \
		-Mdir $(LITERAL_TB_DIR)/obj $(FINAL_DIR)/rtl/qle_pkg.sv $(FINAL_DIR)/rtl/lane/qle_lane_pkg.sv \
		$(FINAL_DIR)/rtl/lane/qle_lane_literal.sv $(REPO_DIR)/eco/literal_tb/literal_tb.sv \
		> $(LITERAL_TB_DIR)/build.log 2>&1 || (tail -20 $(LITERAL_TB_DIR)/build.log; exit 1)
	$(LITERAL_TB_DIR)/obj/Vliteral_tb | tee $(LITERAL_TB_DIR)/run.log
	grep -q '^LITERAL PASS$$' $(LITERAL_TB_DIR)/run.log

# Hand-off views of the final revision, as for the base, in build/handoff/final
final-handoff: final-layout
	$(call final_flow,handoff HANDOFF_DIR=$(BUILD_DIR)/handoff/final)

# The project's own sign-off checks on the final revision's layouts
final-own-signoff: final-layout
	$(call final_flow,own-signoff REV=final OWN_CHECK_PREFIX=final-)

# The lanes' ingress window measured on the final revision's layouts
final-ingress-window: final-layout
	$(call final_flow,ingress-window REV=final)

# Whole sign-off runs of the final revision, one level at a time; the top's run reads the partitions'
# reports from their output folders
signoff-final: final-layout
	failed=0; for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -D rev=final --out $(BUILD_DIR)/signoff/$$level-final || failed=1; \
	done; exit $$failed

# The final revision's die and macro placement against the base's, each level, and the check once on a
# fault: the final lane with its first ring SRAM turned
FROZEN_CHECKS := $(addprefix frozen-,qle_lane qle_stats qle_top)
.PHONY: frozen-checks fault-frozen $(FROZEN_CHECKS)

frozen-checks: $(FROZEN_CHECKS)

$(FROZEN_CHECKS): frozen-%: final-layout
	$(PYTHON) $(REPO_DIR)/scripts/frozen_macros.py $* $(BUILD_DIR)/$*/final.def $(FINAL_DIR)/$*/final.def

fault-frozen: final-layout
	mkdir -p $(BUILD_DIR)/checks/faults
	sed -f $(REPO_DIR)/tests/cases/faults/floorplan_sram_turned.sed $(FINAL_DIR)/qle_lane/final.def \
		> $(BUILD_DIR)/checks/faults/qle_lane.final_turned.def
	$(REPO_DIR)/checks/expect_fail.sh "fakeram_256x64" \
		$(PYTHON) $(REPO_DIR)/scripts/frozen_macros.py qle_lane $(BUILD_DIR)/qle_lane/final.def \
		$(BUILD_DIR)/checks/faults/qle_lane.final_turned.def
