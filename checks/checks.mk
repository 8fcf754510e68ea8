# Included by the top Makefile after flow/flow.mk and flow/qle_top/top.mk.
include $(REPO_DIR)/tools/sim.mk
include $(REPO_DIR)/tools/equiv/equiv.mk

CHECKS_DIR := $(BUILD_DIR)/checks
FINAL_NETLISTS := $(CHECKS_DIR)/netlists
FAULTS := $(REPO_DIR)/tests/cases/faults

.PHONY: equiv equiv-final reset-check scan-check project-checks check-faults
.PHONY: $(foreach level,$(LEVELS),equiv-$(level) scan-$(level) equiv-final-$(level))
.PHONY: reset-rtl reset-netlist $(addprefix fault-,equiv reset scan floorplan run-check)

project-checks: equiv equiv-final reset-check scan-check

# level_db LEVEL, level_def LEVEL: the final database and its DEF
level_db = $(if $(filter qle_top,$(1)),$(TOP_RESULTS)/6_final.odb,$(call final_db,$(1)))
level_def = $(if $(filter qle_top,$(1)),$(TOP_DIR)/final.def,$(BUILD_DIR)/$(1)/final.def)

# Scan check on the folders of this make run
scan_check = env BUILD_DIR=$(BUILD_DIR) TOP_DIR=$(TOP_DIR) CHECKS_DIR=$(CHECKS_DIR) $(REPO_DIR)/checks/scan.sh

define check_rules

# Equivalence of the synthesized netlist with the RTL
equiv-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v
	$$(call prove_equal,$(1),$$<,$$(wildcard $(BUILD_DIR)/$(1)/synth/stages),$(CHECKS_DIR)/equiv/$(1).synth)

# Netlist written from the final database, after the DEF that the scan check traces
$(FINAL_NETLISTS)/$(1).final.v: $(call level_db,$(1)) $(REPO_DIR)/checks/write_netlist.tcl $(call level_def,$(1))
	mkdir -p $(FINAL_NETLISTS)
	cd $(FINAL_NETLISTS) && FINAL_DB=$$< FINAL_NETLIST=$$@ \
		$$(call run_layout_script,$(REPO_DIR)/checks/write_netlist.tcl) > $(FINAL_NETLISTS)/$(1).log 2>&1

# Scan shift through every chain of the final netlist
scan-$(1): $(FINAL_NETLISTS)/$(1).final.v $(call level_def,$(1))
	$(scan_check) $(1)

endef

define final_equiv_rules

# Equivalence of the final netlist with the RTL
equiv-final-$(1): $(FINAL_NETLISTS)/$(1).final.v
	$$(call prove_equal,$(1),$$<,$$(wildcard $(BUILD_DIR)/$(1)/synth/stages),$(CHECKS_DIR)/equiv/$(1).final)

endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_equiv_rules,$(level))))

# The top's chains run through the partitions.
scan-qle_top: $(foreach level,$(PARTITIONS),$(FINAL_NETLISTS)/$(level).final.v $(call level_def,$(level)))

equiv: $(addprefix equiv-,$(LEVELS))
equiv-final: $(addprefix equiv-final-,$(LEVELS))
scan-check: $(addprefix scan-,$(LEVELS))

# Four-state reset of the top, RTL and synthesized netlists
reset-check: reset-rtl reset-netlist

reset-rtl:
	$(REPO_DIR)/checks/reset.sh rtl

reset-netlist: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/synth/$(level).v)
	$(REPO_DIR)/checks/reset.sh netlist

# Each check once on a fault input, where it must fail
check-faults: $(addprefix fault-,equiv reset scan floorplan run-check)

fault-equiv: $(BUILD_DIR)/qle_stats/synth/qle_stats.v
	mkdir -p $(CHECKS_DIR)/faults
	sed -f $(FAULTS)/equiv_gate.sed $< > $(CHECKS_DIR)/faults/qle_stats.v
	$(REPO_DIR)/checks/expect_fail.sh "the netlists differ" \
		$(call prove_equal,qle_stats,$(CHECKS_DIR)/faults/qle_stats.v,,$(CHECKS_DIR)/equiv/qle_stats.fault)

fault-reset:
	$(REPO_DIR)/checks/expect_fail.sh "unknown control output" \
		$(REPO_DIR)/checks/reset.sh rtl $(FAULTS)/reset_axi_removed.patch

fault-scan: $(FINAL_NETLISTS)/qle_lane.final.v $(call level_def,qle_lane)
	$(REPO_DIR)/checks/expect_fail.sh "scan shift FAIL" $(scan_check) qle_lane $(FAULTS)/scan_swap.txt

# The floorplan check on the lane's placed DEF with a ring SRAM turned a quarter, then with ing_valid
# on the east edge. The check ends on its counts, so a failing run gets a verdict line added.
floorplan_fault = sh -c '$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py qle_lane $(1) || { echo "CHECK FAIL floorplan qle_lane"; exit 1; }'

fault-floorplan: $(BUILD_DIR)/qle_lane/placed.def
	mkdir -p $(CHECKS_DIR)/faults
	sed -f $(FAULTS)/floorplan_sram_turned.sed $< > $(CHECKS_DIR)/faults/qle_lane.turned.def
	$(REPO_DIR)/checks/expect_fail.sh "is upright or mirrored (W)" \
		$(call floorplan_fault,$(CHECKS_DIR)/faults/qle_lane.turned.def)
	awk -f $(FAULTS)/floorplan_pin_east.awk $< > $(CHECKS_DIR)/faults/qle_lane.pin.def
	$(REPO_DIR)/checks/expect_fail.sh "ing_valid (east, not west)" \
		$(call floorplan_fault,$(CHECKS_DIR)/faults/qle_lane.pin.def)

# The check runner on fake checks that print a transcript, against a pending file of the cases. It must
# leave a check open only where every failing item is in the row at its figure or better.
RUN_CHECK_CASES := $(FAULTS)/run_check

# run_fake KEY, TRANSCRIPT, STATUS, PENDING
run_fake = env PENDING=$(RUN_CHECK_CASES)/$(4) $(REPO_DIR)/scripts/run_check.sh $(1) \
	sh -c 'cat $(RUN_CHECK_CASES)/$(2).txt; exit $(3)'

# expect_open KEY, TRANSCRIPT, PENDING
expect_open = output=$$($(call run_fake,$(1),$(2),1,$(3))); status=$$?; echo "$$output" | tail -2; \
	[ $$status = 0 ] && echo "$$output" | tail -1 | grep -q "^CHECK OPEN $(1):" && echo "open as listed"

fault-run-check:
	$(call expect_open,flat-timing-func,as_listed,pending)
	$(call expect_open,flat-timing-func,better,pending)
	$(call expect_open,flat-timing-func,one_passes,pending)
	$(call expect_open,final-utilization-qle_lane,utilization_63.9,pending)
	$(REPO_DIR)/checks/expect_fail.sh "which the row does not name" \
		$(call run_fake,flat-timing-func,not_named,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "hold:FF:.* which the row does not name" \
		$(call run_fake,flat-timing-func,hold_at_ff,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "scan_out\[7\] misses at -2.35ps, worse than" \
		$(call run_fake,flat-timing-func,worse,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "63.5%, worse than" \
		$(call run_fake,final-utilization-qle_lane,utilization_63.5,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "68.5%, worse than" \
		$(call run_fake,final-utilization-qle_lane,utilization_68.5,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "more than its listed items: CHECK FAIL flat timing func slow" \
		$(call run_fake,flat-timing-func,stopped,1,pending)
	$(REPO_DIR)/checks/expect_fail.sh "without naming its failing items" \
		$(call run_fake,flat-timing-func,no_report,2,pending)
	$(REPO_DIR)/checks/expect_fail.sh "remove its row" \
		$(call run_fake,flat-timing-func,passes,0,pending)
	$(REPO_DIR)/checks/expect_fail.sh "is not ITEM=FIGURE" \
		$(call run_fake,flat-timing-func,as_listed,1,pending_old_row)
	$(REPO_DIR)/checks/expect_fail.sh "is not a key, the items that it covers and a reason" \
		$(call run_fake,flat-timing-func,as_listed,1,pending_no_reason)
