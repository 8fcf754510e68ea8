# Included by the top Makefile after flow/flow.mk and flow/qle_top/top.mk.
include $(REPO_DIR)/tools/sim.mk
include $(REPO_DIR)/tools/equiv/equiv.mk

CHECKS_DIR := $(BUILD_DIR)/checks
PLACED_NETLISTS := $(CHECKS_DIR)/netlists
FAULTS := $(REPO_DIR)/tests/cases/faults

.PHONY: equiv equiv-placed reset-check scan-check project-checks check-faults
.PHONY: $(foreach level,$(LEVELS),equiv-$(level) scan-$(level)) $(foreach level,$(PARTITIONS),equiv-placed-$(level))
.PHONY: reset-rtl reset-netlist $(addprefix fault-,equiv reset scan)

project-checks: equiv equiv-placed reset-check scan-check

# level_db LEVEL: the placed database, scan chains stitched
level_db = $(if $(filter qle_top,$(1)),$(TOP_RESULTS)/3_6_place_repair_timing.odb,$(call placed_db,$(1)))

define check_rules

# Equivalence of the synthesized netlist with the RTL
equiv-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v
	$$(call prove_equal,$(1),$$<,$$(wildcard $(BUILD_DIR)/$(1)/synth/stages),$(CHECKS_DIR)/equiv/$(1).synth)

# Netlist written from the placed database, after the DEF that the scan check traces
$(PLACED_NETLISTS)/$(1).placed.v: $(call level_db,$(1)) $(REPO_DIR)/checks/write_netlist.tcl $(BUILD_DIR)/$(1)/placed.def
	mkdir -p $(PLACED_NETLISTS)
	cd $(PLACED_NETLISTS) && PLACED_DB=$$< PLACED_NETLIST=$$@ \
		$$(call run_layout_script,$(REPO_DIR)/checks/write_netlist.tcl) > $(PLACED_NETLISTS)/$(1).log 2>&1

# Scan shift through every chain of the placed netlist
scan-$(1): $(PLACED_NETLISTS)/$(1).placed.v $(BUILD_DIR)/$(1)/placed.def
	$(REPO_DIR)/checks/scan.sh $(1)

endef

define placed_equiv_rules

# Equivalence of the placed netlist with the RTL
equiv-placed-$(1): $(PLACED_NETLISTS)/$(1).placed.v
	$$(call prove_equal,$(1),$$<,$$(wildcard $(BUILD_DIR)/$(1)/synth/stages),$(CHECKS_DIR)/equiv/$(1).placed)

endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call placed_equiv_rules,$(level))))

# The top's chains run through the partitions.
scan-qle_top: $(foreach level,$(PARTITIONS),$(PLACED_NETLISTS)/$(level).placed.v $(BUILD_DIR)/$(level)/placed.def)

equiv: $(addprefix equiv-,$(LEVELS))
equiv-placed: $(addprefix equiv-placed-,$(PARTITIONS))
scan-check: $(addprefix scan-,$(LEVELS))

# Four-state reset of the top, RTL and synthesized netlists
reset-check: reset-rtl reset-netlist

reset-rtl:
	$(REPO_DIR)/checks/reset.sh rtl

reset-netlist: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/synth/$(level).v)
	$(REPO_DIR)/checks/reset.sh netlist

# Each check once on a fault input, where it must fail
check-faults: $(addprefix fault-,equiv reset scan)

fault-equiv: $(BUILD_DIR)/qle_stats/synth/qle_stats.v
	mkdir -p $(CHECKS_DIR)/faults
	sed -f $(FAULTS)/equiv_gate.sed $< > $(CHECKS_DIR)/faults/qle_stats.v
	$(REPO_DIR)/checks/expect_fail.sh NOT-EQUIVALENT \
		$(call prove_equal,qle_stats,$(CHECKS_DIR)/faults/qle_stats.v,,$(CHECKS_DIR)/equiv/qle_stats.fault)

fault-reset:
	$(REPO_DIR)/checks/expect_fail.sh "unknown control output" \
		$(REPO_DIR)/checks/reset.sh rtl $(FAULTS)/reset_axi_removed.patch

fault-scan: $(PLACED_NETLISTS)/qle_lane.placed.v $(BUILD_DIR)/qle_lane/placed.def
	$(REPO_DIR)/checks/expect_fail.sh "scan shift FAIL" $(REPO_DIR)/checks/scan.sh qle_lane $(FAULTS)/scan_swap.txt
