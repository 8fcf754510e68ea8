# Project's own sign-off checks on the final layouts, included by the top Makefile after checks/checks.mk
OWN_SIGNOFF_DIR := $(BUILD_DIR)/own_signoff
FLAT_DIR := $(OWN_SIGNOFF_DIR)/flat
OWN_SIGNOFF_THREADS ?= 2
REV ?= base

OWN_SIGNOFF_CHECKS := flat-timing-func flat-timing-shift clock-tree \
                      $(addprefix utilization-,$(PARTITIONS)) $(addprefix vt-,$(LEVELS)) ir-qle_top

.PHONY: own-signoff own-signoff-faults flat-timing-func flat-timing-shift clock-tree
.PHONY: $(addprefix utilization-,$(PARTITIONS)) $(addprefix vt-,$(LEVELS)) ir-qle_top
.PHONY: $(addprefix fault-,flat-timing flat-enables flat-parasitics clock-tree clock-skew utilization vt ir)

# A revision other than the base lists its misses in signoff/pending under keys with its prefix.
OWN_CHECK_PREFIX ?=

own-signoff:
	cd $(REPO_DIR) && failed=0; for key in $(OWN_SIGNOFF_CHECKS); do \
		scripts/run_check.sh $(OWN_CHECK_PREFIX)$$key $(MAKE) --no-print-directory $$key || failed=1; \
	done; exit $$failed

# Top layout for the flat view
# Until the top is routed, its placed database stands in with estimated wires, the clock tree's if there
# is one. Every flat check fails on that while it still prints its figures.
TOP_FLAT_DB := $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/4_cts.odb) $(TOP_RESULTS)/3_6_place_repair_timing.odb)
TOP_FINAL_DEF := $(TOP_DIR)/final.def

# other_source LEVEL, DATABASE: remakes a level's parasitics that were taken from another database, such
# as the top's placement before its final database appeared
other_source = $(if $(filter $(2),$(word 2,$(file < $(FLAT_DIR)/$(1).parasitics))),,other-source)

.PHONY: other-source
other-source:

# level_netlist LEVEL, DATABASE, LAYER_RC, VIEWS: netlist and parasitics of one level
define level_netlist
	mkdir -p $(FLAT_DIR)
	cd $(FLAT_DIR) && THREADS=$(OWN_SIGNOFF_THREADS) LEVEL_DB=$(2) LAYER_RC=$(3) BLOCK_VIEWS="$(4)" \
		NETLIST=$(FLAT_DIR)/$(1).v SPEF=$(FLAT_DIR)/$(1).spef \
		$(call run_layout_script,$(REPO_DIR)/scripts/level_parasitics.tcl) > $(FLAT_DIR)/$(1).log 2>&1 \
		|| (tail -5 $(FLAT_DIR)/$(1).log; exit 1)
endef

$(FLAT_DIR)/qle_lane.spef: $(call final_db,qle_lane) $(call other_source,qle_lane,$(call final_db,qle_lane)) $(REPO_DIR)/scripts/level_parasitics.tcl
	$(call level_netlist,qle_lane,$<,$(FLOW_HOME)/platforms/asap7/setRC.tcl,)

$(FLAT_DIR)/qle_stats.spef: $(call final_db,qle_stats) $(call other_source,qle_stats,$(call final_db,qle_stats)) $(REPO_DIR)/scripts/level_parasitics.tcl
	$(call level_netlist,qle_stats,$<,$(FLOW_HOME)/platforms/asap7/setRC.tcl,)

$(FLAT_DIR)/qle_top.spef: $(TOP_FLAT_DB) $(call other_source,qle_top,$(TOP_FLAT_DB)) $(REPO_DIR)/scripts/level_parasitics.tcl $(REPO_DIR)/flow/qle_top/layer_rc.tcl
	$(call level_netlist,qle_top,$<,$(REPO_DIR)/flow/qle_top/layer_rc.tcl,$(call view,qle_lane,slow) $(call view,qle_stats,slow))

FLAT_INPUTS := $(addprefix $(FLAT_DIR)/,$(addsuffix .spef,$(LEVELS))) $(REPO_DIR)/scripts/flat_load.tcl \
               $(foreach level,$(LEVELS),$(REPO_DIR)/constraints/$(level).func.sdc $(REPO_DIR)/constraints/$(level).shift.sdc)

# flat_session SCRIPT, MODE, CORNER, SETTINGS: one timer session on the flat view
flat_session = env THREADS=$(OWN_SIGNOFF_THREADS) REPO_DIR=$(REPO_DIR) FLAT_DIR=$(FLAT_DIR) TIMING_MODE=$(2) TIMING_CORNER=$(3) $(4) \
	$(call run_layout_script,$(REPO_DIR)/scripts/$(1))

# flat_report NAME, SCRIPT, MODE, CORNER, REPORT, SETTINGS: a session's report, which ends in its verdict.
# A session that stops on an error gets a failing verdict added.
flat_report = cd $(FLAT_DIR) && $(call flat_session,$(2),$(3),$(4),$(6)) > $(5) 2>&1 \
	|| tail -1 $(5) | grep -q "^CHECK \(FAIL\|MISS\)" || echo "CHECK FAIL $(1) $(3) $(4): the session stopped on an error" >> $(5)

$(FLAT_DIR)/timing_%.txt: $(FLAT_INPUTS) $(REPO_DIR)/scripts/flat_timing.tcl
	$(call flat_report,flat timing,flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

$(FLAT_DIR)/clock_%.txt: $(FLAT_INPUTS) $(REPO_DIR)/scripts/clock_tree.tcl
	$(call flat_report,clock tree,clock_tree.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,CLOCK_ARRIVALS=$(FLAT_DIR)/arrivals_$*.txt)

# Ingress window: the slack at every endpoint that a lane's ingress ports reach, in the flat view and in
# the lane alone under its own constraints, at both corners, and the differences that the lane's ingress
# budgets are derived from (specification, Port budgets of the partitions). A derivation, not a check.
$(FLAT_DIR)/window_%.txt: $(FLAT_INPUTS) $(REPO_DIR)/scripts/ingress_window.tcl
	cd $(FLAT_DIR) && $(call flat_session,ingress_window.tcl,func,$(word 2,$(subst _, ,$*)),WINDOW_SIDE=$(word 1,$(subst _, ,$*))) > $@ 2>&1 \
		|| (tail -5 $@; exit 1)

.PHONY: ingress-window
ingress-window: $(foreach side,flat lane,$(foreach corner,slow fast,$(FLAT_DIR)/window_$(side)_$(corner).txt)) $(REPO_DIR)/scripts/ingress_window.py
	$(PYTHON) $(REPO_DIR)/scripts/ingress_window.py $(foreach side,flat lane,$(foreach corner,slow fast,$(FLAT_DIR)/window_$(side)_$(corner).txt))

# verdict KEY, REPORTS: the figures and failing items of every report, passing only where each report
# passed. Where every report that does not pass missed on its named items alone, the verdict is a miss,
# which a row of signoff/pending can hold open.
verdict = grep -h -e "^level " -e "^flat " -e "^clock " -e "^insertion " -e "^slew " -e "^limit " -e "^MISS " -e "^CHECK " $(2); \
	if [ "$$(grep -l "^CHECK PASS" $(2) | wc -l)" = "$(words $(2))" ]; then echo "CHECK PASS $(1)"; \
	elif [ -z "$$(grep -l "^CHECK FAIL" $(2))" ] && \
		[ "$$(grep -l -e "^CHECK PASS" -e "^CHECK MISS" $(2) | wc -l)" = "$(words $(2))" ]; then echo "CHECK MISS $(1)"; exit 1; \
	else echo "CHECK FAIL $(1)"; exit 1; fi

# Flat timing, setup and hold at the slow and fast corners
flat-timing-func flat-timing-shift: flat-timing-%: $(FLAT_DIR)/timing_%_slow.txt $(FLAT_DIR)/timing_%_fast.txt
	@$(call verdict,$@,$^)

# Skew, insertion delay and clock-tree slew in both modes at both corners
clock-tree: $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/clock_$(mode)_$(corner).txt))
	@$(call verdict,$@,$^)

# Utilization and threshold mix of the final layouts
define final_rules

utilization-$(1): $(BUILD_DIR)/$(1)/final.def
	$(PYTHON) $(REPO_DIR)/scripts/utilization.py $(1) $$< --revision $(REV)

vt-$(1): $(BUILD_DIR)/$(1)/final.def
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $$< --level $(1)

endef

$(foreach level,$(PARTITIONS),$(eval $(call final_rules,$(level))))

vt-qle_top:
	$(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $(TOP_FINAL_DEF) --level qle_top

# Each check once on a fault input, where it must fail
OWN_FAULTS := $(OWN_SIGNOFF_DIR)/faults

own-signoff-faults: $(addprefix fault-,flat-timing flat-enables flat-parasitics clock-tree clock-skew utilization vt ir)

# The record stream loses its output delays, then the shift clock is cut to 300 ps. Shift mode meets
# timing by far, so only the shorter period can make it fail setup.
fault-flat-timing: $(FLAT_INPUTS) $(REPO_DIR)/scripts/flat_timing.tcl
	mkdir -p $(OWN_FAULTS)
	grep -v "^set_output_delay.*rec_valid" $(REPO_DIR)/constraints/qle_top.func.sdc > $(OWN_FAULTS)/unconstrained.sdc
	$(REPO_DIR)/checks/expect_fail.sh "[1-9][0-9]* unconstrained endpoints" \
		$(call flat_session,flat_timing.tcl,func,slow,FLAT_SDC=$(OWN_FAULTS)/unconstrained.sdc)
	sed "s/-name clk -period 5000/-name clk -period 300/" $(REPO_DIR)/constraints/qle_top.shift.sdc > $(OWN_FAULTS)/fast_clock.sdc
	$(REPO_DIR)/checks/expect_fail.sh "setup -[0-9.]* ps at" \
		$(call flat_session,flat_timing.tcl,shift,slow,FLAT_SDC=$(OWN_FAULTS)/fast_clock.sdc)

# The banks' input clock gates lose their enable checks to a false path, then the enables from
# bank_req_val get a 20 ps budget that no path meets
fault-flat-enables: $(FLAT_INPUTS) $(REPO_DIR)/scripts/flat_timing.tcl
	mkdir -p $(OWN_FAULTS)
	cp $(REPO_DIR)/constraints/qle_top.func.sdc $(OWN_FAULTS)/enables_false.sdc
	echo "set_false_path -to [get_pins u_stats/*u_input_gate.u_cell/ENA]" >> $(OWN_FAULTS)/enables_false.sdc
	$(REPO_DIR)/checks/expect_fail.sh "bank_req_val\[0\] untimed" \
		$(call flat_session,flat_timing.tcl,func,slow,FLAT_SDC=$(OWN_FAULTS)/enables_false.sdc)
	cp $(REPO_DIR)/constraints/qle_top.func.sdc $(OWN_FAULTS)/enables_budget.sdc
	echo "set_max_delay 20 -through [get_pins {u_stats/bank_req_val[*]}] -to [get_pins u_stats/*u_input_gate.u_cell/ENA]" \
		>> $(OWN_FAULTS)/enables_budget.sdc
	$(REPO_DIR)/checks/expect_fail.sh "^MISS setup:SS:u_stats/u_bank[0-7].u_input_gate.u_cell/ENA -" \
		$(call flat_session,flat_timing.tcl,func,slow,FLAT_SDC=$(OWN_FAULTS)/enables_budget.sdc)

# The statistics partition's parasitics cut off halfway, so that the session stops on the read
fault-flat-parasitics: $(FLAT_INPUTS) $(REPO_DIR)/scripts/flat_timing.tcl
	rm -rf $(OWN_FAULTS)/flat
	mkdir -p $(OWN_FAULTS)/flat
	cp $(FLAT_DIR)/*.v $(FLAT_DIR)/*.parasitics $(FLAT_DIR)/qle_top.spef $(FLAT_DIR)/qle_lane.spef $(OWN_FAULTS)/flat/
	head -c $$(($$(stat -c %s $(FLAT_DIR)/qle_stats.spef) / 2)) $(FLAT_DIR)/qle_stats.spef > $(OWN_FAULTS)/flat/qle_stats.spef
	$(call flat_report,flat timing,flat_timing.tcl,func,slow,$(OWN_FAULTS)/flat/timing_func_slow.txt,FLAT_DIR=$(OWN_FAULTS)/flat)
	$(REPO_DIR)/checks/expect_fail.sh "stopped on an error" \
		sh -c 'cat $(OWN_FAULTS)/flat/timing_func_slow.txt; tail -1 $(OWN_FAULTS)/flat/timing_func_slow.txt | grep -q "^CHECK PASS"'

# A clock-path slew limit that no tree can meet
fault-clock-tree: $(FLAT_INPUTS) $(REPO_DIR)/scripts/clock_tree.tcl
	mkdir -p $(OWN_FAULTS)
	cp $(REPO_DIR)/constraints/qle_top.func.sdc $(OWN_FAULTS)/clock_slew.sdc
	echo "set_max_transition 5 -clock_path [all_clocks]" >> $(OWN_FAULTS)/clock_slew.sdc
	$(REPO_DIR)/checks/expect_fail.sh "clock slew over the limit" \
		$(call flat_session,clock_tree.tcl,func,slow,FLAT_SDC=$(OWN_FAULTS)/clock_slew.sdc CLOCK_ARRIVALS=$(OWN_FAULTS)/arrivals.txt)

# The tap buffer of lane 0 is made 100 ps slow, which puts that lane's flops far from the mean.
fault-clock-skew: $(FLAT_INPUTS) $(REPO_DIR)/scripts/clock_tree.tcl
	mkdir -p $(OWN_FAULTS)
	cp $(REPO_DIR)/constraints/qle_top.func.sdc $(OWN_FAULTS)/late_tap.sdc
	echo "set_assigned_delay 100 -cell -from [get_pins clk_tap_u_lane0/A] -to [get_pins clk_tap_u_lane0/Y]" \
		>> $(OWN_FAULTS)/late_tap.sdc
	$(REPO_DIR)/checks/expect_fail.sh "flops of all up to [0-9.]* ps from their mean" \
		$(call flat_session,clock_tree.tcl,func,fast,FLAT_SDC=$(OWN_FAULTS)/late_tap.sdc CLOCK_ARRIVALS=$(OWN_FAULTS)/arrivals.txt)

# The statistics partition against a maximum of 50%, then its DEF cut off halfway through the components
fault-utilization: $(BUILD_DIR)/qle_stats/final.def
	mkdir -p $(OWN_FAULTS)
	$(REPO_DIR)/checks/expect_fail.sh "above the band" \
		$(PYTHON) $(REPO_DIR)/scripts/utilization.py qle_stats $< --maximum 50
	awk '/^COMPONENTS/ {half = NR + $$2 / 2} half && NR > half {exit} {print}' $< > $(OWN_FAULTS)/qle_stats.cut.def
	$(REPO_DIR)/checks/expect_fail.sh "no units or components" \
		$(PYTHON) $(REPO_DIR)/scripts/utilization.py qle_stats $(OWN_FAULTS)/qle_stats.cut.def

# Every LVT cell of the statistics partition turned SLVT
fault-vt: $(BUILD_DIR)/qle_stats/final.def
	mkdir -p $(OWN_FAULTS)
	sed "s/_ASAP7_75t_L /_ASAP7_75t_SL /" $< > $(OWN_FAULTS)/qle_stats.def
	$(REPO_DIR)/checks/expect_fail.sh "is over 28%" $(PYTHON) $(REPO_DIR)/scripts/vt_mix.py $(OWN_FAULTS)/qle_stats.def --level qle_stats

# Static drop of the routed top with each partition's power spread over its area, at the power of the
# partition's whole sign-off run in runs/signoff.csv. Sign-off's own drop analysis draws each
# partition's current along its centre line, and this check shows the grid under the spread load.
recorded_power = $(shell awk -F, '$$1 == "$(1)-base" && $$2 == "power_mw" {print $$3 / 1000}' $(REPO_DIR)/runs/signoff.csv)
OWN_IR_DIR := $(OWN_SIGNOFF_DIR)/ir

ir-qle_top: $(TOP_RESULTS)/6_final.odb $(REPO_DIR)/flow/qle_top/ir_estimate.tcl
	mkdir -p $(OWN_IR_DIR)
	cd $(OWN_IR_DIR) && REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) PLACED_DB=$< \
		BUMPS=$(TOP_DIR)/bumps.txt IR_DIR=$(OWN_IR_DIR) DROP_LIMIT=$(TOP_DROP_LIMIT) \
		PARTITION_POWER="qle_lane $(call recorded_power,qle_lane) qle_stats $(call recorded_power,qle_stats)" \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/ir_estimate.tcl) > $(OWN_IR_DIR)/ir.log 2>&1; \
		status=$$?; grep -E "^Partition power|Percentage|^CHECK" $(OWN_IR_DIR)/ir.log; \
		grep -q "^CHECK PASS" $(OWN_IR_DIR)/ir.log && exit $$status; exit 1

# The routed top fed only at the westernmost bump column of each rail, over the lanes' west edge, so
# the statistics partition's current crosses the whole die
fault-ir: $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/bumps.txt $(REPO_DIR)/flow/qle_top/ir_estimate.tcl
	mkdir -p $(OWN_FAULTS)/ir
	awk -f $(FAULTS)/ir_west_bumps.awk $(TOP_DIR)/bumps.txt $(TOP_DIR)/bumps.txt > $(OWN_FAULTS)/ir/bumps.txt
	cd $(OWN_FAULTS)/ir && $(REPO_DIR)/checks/expect_fail.sh "ir qle_top: [0-9.]*% on V[DS]*, over" \
		env REPO_DIR=$(REPO_DIR) VIEW_DIR=$(TOP_VIEWS) PLACED_DB=$< BUMPS=$(OWN_FAULTS)/ir/bumps.txt \
		IR_DIR=$(OWN_FAULTS)/ir DROP_LIMIT=$(TOP_DROP_LIMIT) \
		PARTITION_POWER="qle_lane $(call recorded_power,qle_lane) qle_stats $(call recorded_power,qle_stats)" \
		$(call run_layout_script,$(REPO_DIR)/flow/qle_top/ir_estimate.tcl)
