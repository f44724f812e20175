# Tool invocations for the project's own checks

# Four-state simulation of a small testbench, from unknown registers, with
# its assertions kept. The checks call it as
#   make -f tools/checks.mk simulate-four-state SIMULATION_FILES=F SIMULATION_TOP=T SIMULATION_LOG=L
# and judge the log, since the simulator exits 1 on any failed assertion.
# SIMULATION_ARGS passes plusargs to the testbench.
SIMULATION_SEED ?= 1
SIMULATION_ARGS ?=

.PHONY: simulate-four-state
simulate-four-state:
	poppy sim -f $(SIMULATION_FILES) --top $(SIMULATION_TOP) --seed $(SIMULATION_SEED) --threads 1 \
	  --build-threads 4 $(SIMULATION_ARGS) > $(SIMULATION_LOG) 2>&1
