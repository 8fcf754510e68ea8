# Equivalence of a netlist with its level's RTL
# prove_equal LEVEL, NETLIST, HINTS, WORK: HINTS is the folder of synthesis stages, or empty
export EQUIV_THREADS ?= 3
export EQUIV_BUDGET_S ?= 900
prove_equal = $(REPO_DIR)/tools/equiv/run.sh $(1) $(2) "$(3)" $(4)
