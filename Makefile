# Query latency engine
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/qle_top/top.mk
include checks/checks.mk
include checks/signoff.mk
include flow/handoff.mk
include eco/eco.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: all ci ci-flow model model-check bench function function-final mutants layout early routed checks own-checks signoff

all: layout handoff

# Murphi models of pairing and of the lane pipeline, outside CI
model:
	model/murphi/run.sh

# Reference model against its worked examples, and the cases against their generator
model-check:
	$(PYTHON) -m unittest model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Testbench on the RTL, every run
bench:
	tb/run.sh

# Lock, design description and bench, at each level; CI runs the three levels side by side
FUNCTION_THREADS ?= 4
function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(FUNCTION_THREADS) --out $(SIGNOFF_OUT)/$*.function

# The final revision's bench and the normalizer's unit testbench. The bench is the top's, so one level
# serves.
function-final: final-designs eco-check
	$(SIGNOFF) run signoff/qle_lane.toml -D rev=final --only lock,design,bench -j $(FUNCTION_THREADS) \
		--out $(SIGNOFF_OUT)/qle_lane-final.function

# Flow through detailed routing: the partitions side by side, then the top on their views
layout:
	$(MAKE) -j2 final-qle_lane final-qle_stats
	$(MAKE) top-final

# Constraints and taps of each placed level
early: $(addprefix early-,$(LEVELS))

early-qle_top: $(TOP_DIR)/placed.def

top-check: $(TOP_DIR)/placed.def

# Floorplan, scan and threshold targets of each placed level
checks: check-qle_lane check-qle_stats top-check

# The project's own checks, each under its key in signoff/pending
PROJECT_CHECKS := equiv-qle_lane equiv-qle_stats equiv-qle_top equiv-final-qle_lane equiv-final-qle_stats equiv-final-qle_top \
                  reset-rtl reset-netlist scan-qle_lane scan-qle_stats scan-qle_top
OWN_CHECKS := check-qle_lane check-qle_stats top-check $(PROJECT_CHECKS)

own-checks:
	failed=0; for key in $(OWN_CHECKS); do \
		scripts/run_check.sh $$key $(MAKE) --no-print-directory $$key || failed=1; \
	done; exit $$failed

# Mutants and coverage of the bench at each level
SIGNOFF_THREADS ?= 8

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants,coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$*.mutants

# Placement, macros, supplies, routing and slack of each routed level as sign-off judges them, the three
# levels side by side. A miss that signoff/pending lists leaves the run open, and any other fails it.
ROUTED_CHECKS := placement,macros,grid,routing,slack
ROUTED_THREADS ?= 4

routed:
	$(MAKE) -j3 --no-print-directory $(addprefix routed-,$(LEVELS))

routed-%:
	$(SIGNOFF) run signoff/$*.toml --only $(ROUTED_CHECKS) -j $(ROUTED_THREADS) --out $(SIGNOFF_OUT)/$*.routed

# CI: the flow and its checks in order, with the mutants beside the flow
ci-flow:
	$(MAKE) --no-print-directory layout
	$(MAKE) -j3 --no-print-directory early
	$(MAKE) --no-print-directory routed
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-signoff

ci:
	$(MAKE) -j4 --no-print-directory model-check function function-final bench-simulator
	$(MAKE) -j2 --no-print-directory ci-flow mutants

# Sign-off of every level, one run at a time, then the project's own checks: flat timing, clock trees,
# utilization, SLVT share and the top's drop, then equivalence, the four-state reset and scan shift
signoff: $(foreach level,$(PARTITIONS),$(BUILD_DIR)/$(level)/final.def) $(TOP_DIR)/final.def
	failed=0; for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-signoff || failed=1; \
	for key in $(PROJECT_CHECKS); do \
		scripts/run_check.sh $$key $(MAKE) --no-print-directory $$key || failed=1; \
	done; exit $$failed
