# Simulation for the project's checks
# The simulator runs through tools/simulate.sh, which the check scripts find in SIMULATE.
SIM_THREADS ?= 3
export SIM_THREADS
export SIMULATE := $(REPO_DIR)/tools/simulate.sh

# Testbench on the RTL in the simulator, every run of tb/runs.txt
.PHONY: bench-simulator
bench-simulator:
	$(REPO_DIR)/tools/bench.sh
