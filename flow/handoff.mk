# Hand-off views of every level of the base revision, included by the top Makefile after checks/signoff.mk
# Each level gets its routed database, DEF, GDS, netlist, SPEF, the SDC of each mode, LEF, Liberty at
# the slow, typical and fast corners, and its pin file.
HANDOFF_DIR := $(BUILD_DIR)/handoff/base
TOP_HANDOFF_VIEWS := $(BUILD_DIR)/qle_top/abstract

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))
	@echo "hand-off views in $(HANDOFF_DIR)"

# Views of the routed top, one corner a session, from its constraints without port drivers
$(TOP_HANDOFF_VIEWS)/qle_top_slow.lib: $(TOP_FINAL) $(REPO_DIR)/flow/qle_top/abstract.tcl $(TOP_SDC)
	mkdir -p $(TOP_HANDOFF_VIEWS)
	grep -v "^set_driving_cell" $(TOP_SDC) > $(TOP_HANDOFF_VIEWS)/qle_top.view.sdc
	for corner in fast typical slow; do \
		cd $(TOP_DIR) && REPO_DIR=$(REPO_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_HANDOFF_VIEWS) \
			BLOCK_VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=$(TOP_HANDOFF_VIEWS)/qle_top.view.sdc FINAL_DB=$(TOP_FINAL) \
			$(call run_layout_script,$(REPO_DIR)/flow/qle_top/abstract.tcl) > $(TOP_HANDOFF_VIEWS)/$$corner.log 2>&1 \
			|| (tail -5 $(TOP_HANDOFF_VIEWS)/$$corner.log; exit 1); \
	done

handoff_results = $(if $(filter qle_top,$(1)),$(TOP_RESULTS),$(call results_dir,$(1)))
handoff_views = $(if $(filter qle_top,$(1)),$(TOP_HANDOFF_VIEWS),$(BUILD_DIR)/$(1)/abstract)

define handoff_rules
handoff-$(1): $(BUILD_DIR)/$(1)/final.def $(FLAT_DIR)/$(1).spef $(handoff_views_lib_$(1)) $(REPO_DIR)/scripts/pin_file.py
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call handoff_results,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(BUILD_DIR)/$(1)/final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(BUILD_DIR)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef $(HANDOFF_DIR)/$(1)/
	cp $(REPO_DIR)/constraints/$(1).func.sdc $(REPO_DIR)/constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
	cp $(call handoff_views,$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/
	for corner in slow typical fast; do cp $(call handoff_views,$(1))/$(1)_$$$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; done
	$(PYTHON) $(REPO_DIR)/scripts/pin_file.py $(1) $(BUILD_DIR)/$(1)/final.def $(HANDOFF_DIR)/$(1)/$(1).pins
endef

handoff_views_lib_qle_lane := $(call view,qle_lane,slow)
handoff_views_lib_qle_stats := $(call view,qle_stats,slow)
handoff_views_lib_qle_top := $(TOP_HANDOFF_VIEWS)/qle_top_slow.lib
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
