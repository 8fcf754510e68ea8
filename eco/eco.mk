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

.PHONY: eco-final eco-check final-designs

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

# Synthesis of the patched lane, with the flow's own settings
$(FINAL_NETLIST): $(FINAL_DIR)/applied $(REPO_DIR)/tools/synth.tcl
	mkdir -p $(FINAL_DIR)/qle_lane/synth
	rm -rf $(FINAL_DIR)/qle_lane/synth/stages
	cd $(FINAL_DIR) && $(call synthesize,qle_lane,$(FINAL_DIR)/qle_lane/synth,$(SYNTH_THREADS),constraints/qle_lane.func.sdc,$$($(PYTHON) scripts/design_files.py qle_lane)) \
		> $(FINAL_DIR)/qle_lane/synth/synth.log 2>&1 || (tail -20 $(FINAL_DIR)/qle_lane/synth/synth.log; exit 1)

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
