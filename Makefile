# Bobbin-SMA build and checks

.DEFAULT_GOAL := help
SHELL := /bin/bash

.PHONY: help check model cases bench
help:
	@echo "make check        checks that CI runs on every landing"
	@echo "make model        reference model self-test and case check"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make bench        build the testbench and run every test"
	@echo "make tile         tile from synthesis to the placed database"
	@echo "make top-place    top from synthesis to the placed database"
	@echo "make vt-timing-report  Vt mix and timing of both routed databases"
	@echo "make port-miter   changed ports proved equal to their release 1.0 forms"
	@echo "make port-lockstep  release 1.0 top beside the current top in the testbench"
	@echo "make port-equivalence  changed ports' netlists against their release 1.0 RTL"

# Reference model and cases
model:
	python3 model/test_model.py
	python3 model/sma_model.py

cases:
	python3 model/make_cases.py

# Testbench in the open simulator
bench:
	bash tb/run_bench.sh

include tools/tools.mk
include flow/common.mk
include flow/tile.mk
include flow/top.mk
include flow/report.mk

.PHONY: cases-unchanged tile-equivalence tile-floorplan-check top-floorplan-check floorplan-check-fault

# The committed cases are what the generator writes
cases-unchanged: cases
	git diff --exit-code --stat -- tests/cases

# Equivalence of the tile's synthesized netlist with its RTL
tile-equivalence: tile-equiv

# Floorplan and scan targets of the placed levels
floorplan_check = LEVEL=$(1) DEF=$(2) TILE_LEF=build/sma_tile/views/sma_tile.lef \
  openroad -no_splash -exit checks/floorplan.tcl

tile-floorplan-check: $(TILE_BUILD)/placed.odb
	$(call floorplan_check,sma_tile,$(TILE_BUILD)/placed.def)

top-floorplan-check:
	$(call floorplan_check,sma_top,build/sma_top/placed.def)

# Move one tile pin off its layer in a copy, and take one flop off its
# chain in another: the check must fail on each
floorplan-check-fault: $(TILE_BUILD)/placed.odb
	mkdir -p build/faults
	awk '/^ *- win_valid /{pin=1} pin && /LAYER M[35] /{sub(/LAYER M[35] /, "LAYER M4 "); pin=0} {print}' \
	  $(TILE_BUILD)/placed.def > build/faults/pin_layer.def
	if $(call floorplan_check,sma_tile,build/faults/pin_layer.def) > build/faults/pin_layer.log 2>&1; then \
	  echo "the floorplan check passed a pin on M4"; exit 1; fi
	grep -q 'FAIL  tile pins.*win_valid' build/faults/pin_layer.log
	echo "the floorplan check fails on a pin on M4, as it must"
	python3 checks/plant_fault.py cut-chain-def --chains $(TILE_BUILD)/chains.txt --chain 3 \
	  --def $(TILE_BUILD)/placed.def --output build/faults/chain_cut.def
	if $(call floorplan_check,sma_tile,build/faults/chain_cut.def) > build/faults/chain_cut.log 2>&1; then \
	  echo "the floorplan check passed a broken chain"; exit 1; fi
	grep -q 'FAIL  scan chains:' build/faults/chain_cut.log
	echo "the floorplan check fails on a broken chain, as it must"

check:
	bash checks/ci.sh

# Small layout pictures for the README, drawn from the final DEFs
.PHONY: pictures
# The highlight groups and labels need the viewer, which runs without a display here.
pictures: build/sma_tile/final.def build/sma_tile/views/sma_tile.lef build/sma_top/final.def
	LEVEL=sma_tile QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit doc/pictures.tcl
	LEVEL=sma_top QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit doc/pictures.tcl

# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks. Its failures are the next work.
.PHONY: signoff
signoff:
	bash checks/signoff_all.sh
include checks/checks.mk
include checks/ports.mk

include flow/handoff.mk

.PHONY: views-check views-check-fault

# Time each level under its hand-off constraints and under the committed
# ones, at SS, and compare
views-check: views
	bash checks/views_sdc.sh sma_tile
	bash checks/views_sdc.sh sma_top

# The generator must refuse a corner without a measured arrival, and the
# check must fail on hand-off constraints with a wrong figure and a name
# that matches nothing
VIEWS_FAULTS := build/faults/views
views-check-fault: $(HANDOFF)/sma_tile/sma_tile.func.sdc
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/handoff
	if tclsh flow/handoff_sdc.tcl constraints/sma_tile.func.sdc $(VIEWS_FAULTS)/no_corner.sdc \
	  build/sma_tile/views/clock_arrival_func_SS.txt $(VIEWS_FAULTS)/clock_arrival_func_TT.txt \
	  > $(VIEWS_FAULTS)/no_corner.log 2>&1; then \
	  echo "FAIL  the generator wrote constraints without the TT arrival"; exit 1; fi
	grep -q 'no clock arrival measured in $(VIEWS_FAULTS)/clock_arrival_func_TT.txt' $(VIEWS_FAULTS)/no_corner.log
	test ! -e $(VIEWS_FAULTS)/no_corner.sdc
	echo "PASS  the generator refuses a corner without a measured arrival"
	sed -e 's/{600 + $$late_arrival}/{605 + $$late_arrival}/' -e 's/get_ports win_credit]/get_ports win_credits]/' \
	  $< > $(VIEWS_FAULTS)/handoff/sma_tile.func.sdc
	$(call expect_failure,MODES=func HANDOFF=$(VIEWS_FAULTS)/handoff WORK=$(VIEWS_FAULTS)/run \
	  bash checks/views_sdc.sh sma_tile,'^FAIL  sma_tile func names:' '^FAIL  sma_tile func max_inputs',$(VIEWS_FAULTS)/check.log)
