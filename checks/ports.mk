# Changed ports against their release 1.0 forms

PORTS := activation result_fifo
PORT_FAULTS := build/port_faults
PORT_EQUIVALENCE := build/port_equivalence

.PHONY: release-forms port-miter port-lockstep port-equivalence
.PHONY: port-miter-fault port-lockstep-fault port-equivalence-fault

# Write the release forms again, from a clone that holds the release commit
release-forms:
	bash checks/release_1_0/generate.sh

# Prove every output of each current port equal to its release form's
port-miter:
	@status=0; \
	for port in $(PORTS); do bash checks/port_miter.sh $$port || status=1; done; \
	exit $$status

# Run the release top and the current top side by side in the testbench
port-lockstep:
	bash checks/lockstep.sh

# Prove each current port's synthesized netlist equal to its release RTL
port-equivalence: $(PORTS:%=port-equivalence-%)

port-equivalence-%:
	@echo "equivalence of the synthesized current $* with its release 1.0 RTL"
	$(call prove_port_equivalence,$(PORT_EQUIVALENCE)/$*,sma_top_$*_r10,rtl/sma_pkg.sv checks/release_1_0/sma_top_$*_r10.sv,sma_top_$*,\
	  rtl/sma_pkg.sv $(or $(PORT_CURRENT),rtl/sma_top_$*.sv),$(TILE_LIBRARIES))

# Plant one changed line in a copy of each current port. The result FIFO then takes its
# storage for empty when the pointers differ only in their wrap bits, and the activation port
# counts a step from a staged tile number that beat_valid does not qualify.
$(PORT_FAULTS)/result_fifo/sma_top_result_fifo.sv: rtl/sma_top_result_fifo.sv checks/plant_fault.py
	python3 checks/plant_fault.py replace-line --source $< --output $@ \
	  --old 'assign storage_empty = write_pointer == read_pointer;' \
	  --new 'assign storage_empty = write_pointer[2:0] == read_pointer[2:0];'

$(PORT_FAULTS)/activation/sma_top_activation.sv: rtl/sma_top_activation.sv checks/plant_fault.py
	python3 checks/plant_fault.py replace-line --source $< --output $@ \
	  --old "assign beat_last = beat_valid & (beat_tile == 4'(TILES - 1));" \
	  --new "assign beat_last = beat_tile == 4'(TILES - 1);"

PORT_MUTANTS := $(PORT_FAULTS)/activation/sma_top_activation.sv $(PORT_FAULTS)/result_fifo/sma_top_result_fifo.sv

# Plant a credit counter that takes each credit of tile 0 twice, which the outputs do not show
# in the bench's runs but the top's own assertions do
$(PORT_FAULTS)/credits/sma_top_credits.sv: rtl/sma_top_credits.sv checks/plant_fault.py
	python3 checks/plant_fault.py replace-line --source $< --output $@ \
	  --old "credits[k] <= credits[k] + 3'(win_credit[k]) - 3'(issue);" \
	  --new "credits[k] <= credits[k] + 3'(win_credit[k]) + 3'(win_credit[k] && k == 0) - 3'(issue);"

# The miter must find each planted difference from reset, within 14 cycles
port-miter-fault: $(PORT_MUTANTS)
	$(call expect_failure,MODE=bmc DEPTH=14 ENGINE='abc bmc3' CURRENT=$(PORT_FAULTS)/activation/sma_top_activation.sv \
	  WORK=$(PORT_FAULTS)/miter bash checks/port_miter.sh activation,\
	  '^FAIL  miter activation: the forms differ after reset',$(PORT_FAULTS)/miter_activation.log)
	$(call expect_failure,MODE=bmc DEPTH=14 ENGINE='abc bmc3' CURRENT=$(PORT_FAULTS)/result_fifo/sma_top_result_fifo.sv \
	  WORK=$(PORT_FAULTS)/miter bash checks/port_miter.sh result_fifo,\
	  '^FAIL  miter result_fifo: the forms differ after reset',$(PORT_FAULTS)/miter_result_fifo.log)

# The lockstep run must stop on each planted difference, and fail on the current top's own
# assertions
port-lockstep-fault: $(PORT_MUTANTS) $(PORT_FAULTS)/credits/sma_top_credits.sv
	$(call expect_failure,SUBSTITUTE=rtl/sma_top_activation.sv:$(PORT_FAULTS)/activation/sma_top_activation.sv \
	  STOP_AT_DIFFERENCE=1 WORK=$(PORT_FAULTS)/lockstep_activation bash checks/lockstep.sh,\
	  '^FAIL  .*: the tops differ in compared cycle',$(PORT_FAULTS)/lockstep_activation.log)
	$(call expect_failure,SUBSTITUTE=rtl/sma_top_result_fifo.sv:$(PORT_FAULTS)/result_fifo/sma_top_result_fifo.sv \
	  STOP_AT_DIFFERENCE=1 WORK=$(PORT_FAULTS)/lockstep_result_fifo bash checks/lockstep.sh,\
	  '^FAIL  .*: the tops differ in compared cycle',$(PORT_FAULTS)/lockstep_result_fifo.log)
	$(call expect_failure,SUBSTITUTE=rtl/sma_top_credits.sv:$(PORT_FAULTS)/credits/sma_top_credits.sv \
	  STALL_PERCENTS=20 SEEDS=1 WORK=$(PORT_FAULTS)/lockstep_credits bash checks/lockstep.sh,\
	  '^FAIL  .*: [0-9]+ of the current top.s own assertion messages',$(PORT_FAULTS)/lockstep_credits.log)

# The equivalence check must find each planted difference
port-equivalence-fault: $(PORT_MUTANTS)
	$(call expect_failure,$(MAKE) -s --no-print-directory port-equivalence-activation \
	  PORT_CURRENT=$(PORT_FAULTS)/activation/sma_top_activation.sv PORT_EQUIVALENCE=$(PORT_FAULTS)/equivalence,\
	  '^equivalence: the designs differ',$(PORT_FAULTS)/equivalence_activation.log)
	$(call expect_failure,$(MAKE) -s --no-print-directory port-equivalence-result_fifo \
	  PORT_CURRENT=$(PORT_FAULTS)/result_fifo/sma_top_result_fifo.sv PORT_EQUIVALENCE=$(PORT_FAULTS)/equivalence,\
	  '^equivalence: the designs differ',$(PORT_FAULTS)/equivalence_result_fifo.log)
