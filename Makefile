# Query latency engine
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/qle_top/top.mk
include checks/checks.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: all ci ci-flow model model-check bench function layout early checks own-checks signoff

all: layout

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

# Lock, design description and bench, at each level
function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*.function

# Flow through placement: the partitions side by side, then the top on their views
layout:
	$(MAKE) -j2 place-qle_lane place-qle_stats
	$(MAKE) abstract-qle_lane abstract-qle_stats
	$(MAKE) top-place

# Constraints and taps of each placed level
early: $(addprefix early-,$(LEVELS))

# Floorplan, scan and threshold targets of each placed level
checks: check-qle_lane check-qle_stats top-check

# The project's own checks, each under its key in signoff/pending
OWN_CHECKS := check-qle_lane check-qle_stats top-check \
              equiv-qle_lane equiv-qle_stats equiv-qle_top equiv-placed-qle_lane equiv-placed-qle_stats \
              reset-rtl reset-netlist scan-qle_lane scan-qle_stats scan-qle_top

own-checks:
	failed=0; for key in $(OWN_CHECKS); do \
		scripts/run_check.sh $$key $(MAKE) --no-print-directory $$key || failed=1; \
	done; exit $$failed

# The flow, early sign-off and own checks are run by hand for now: they have not yet been seen to
# pass in one sequence from a clean checkout.
ci-flow: layout early own-checks

ci: model-check function
