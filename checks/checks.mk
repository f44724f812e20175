# Checks beside sign-off

CHECKS_FAULTS := build/checks/faults
# Sign-off runs whose final netlists and parasitics the flat checks read
TILE_SIGNOFF_RUN ?= build/signoff/sma_tile
TOP_SIGNOFF_RUN ?= build/signoff/sma_top
CHECK_TILE_NETLIST ?= build/sma_tile/final.v
CHECK_TOP_NETLIST ?= build/sma_top/final.v

.PHONY: own-checks scan-shift scan-shift-tile scan-shift-top reset-x vt-mix clock-tree clock-tree-tile
.PHONY: flat-timing outline port-timing
.PHONY: scan-shift-fault reset-x-fault vt-mix-fault clock-tree-fault flat-timing-fault outline-fault port-timing-fault

own-checks: scan-shift reset-x vt-mix clock-tree flat-timing outline port-timing

# Run a check on a fault planted in a copy of its input, and pass only when
# the check fails on that fault: every quoted pattern must match a line of
# its output. $(call expect_failure,COMMAND,PATTERNS,LOG)
define expect_failure
	@echo "running the check on the planted fault"
	@$(1) 2>&1 | tee $(3); \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL  planted fault: the check passed"; exit 1; fi; \
	for pattern in $(2); do \
	  if ! grep -q -E "$$pattern" $(3); then echo "FAIL  planted fault: no line matches $$pattern"; exit 1; fi; \
	  echo "PASS  planted fault caught: $$(grep -m 1 -E "$$pattern" $(3))"; \
	done
endef

# Scan shift through every chain of the tile and of the top
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	TILE_NETLIST=$(CHECK_TILE_NETLIST) bash checks/scan_shift.sh sma_tile

scan-shift-top:
	TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) bash checks/scan_shift.sh sma_top

scan-shift-fault:
	rm -rf $(CHECKS_FAULTS)/scan_shift
	mkdir -p $(CHECKS_FAULTS)/scan_shift
	python3 checks/plant_fault.py cut-chain --netlist $(CHECK_TILE_NETLIST) --chains build/sma_tile/chains.txt \
	  --chain 3 --output $(CHECKS_FAULTS)/scan_shift/final.v
	$(call expect_failure,TILE_NETLIST=$(CHECKS_FAULTS)/scan_shift/final.v WORK=$(CHECKS_FAULTS)/scan_shift/run \
	  bash checks/scan_shift.sh sma_tile,'^FAIL  chain 3:',$(CHECKS_FAULTS)/scan_shift/check.log)

# Four-state reset of the top and the tile RTL
reset-x:
	bash checks/reset_x.sh

reset-x-fault:
	rm -rf $(CHECKS_FAULTS)/reset_x
	mkdir -p $(CHECKS_FAULTS)/reset_x
	python3 checks/plant_fault.py keep-unknown --rtl rtl --file sma_top_weight_port.sv --register w_ready \
	  --output $(CHECKS_FAULTS)/reset_x/rtl
	$(call expect_failure,RTL_DIR=$(CHECKS_FAULTS)/reset_x/rtl WORK=$(CHECKS_FAULTS)/reset_x/run \
	  bash checks/reset_x.sh,'^FAIL  sma_top w_ready:',$(CHECKS_FAULTS)/reset_x/check.log)

# Vt mix of the routed tile and of the top's own cells
vt-mix:
	python3 checks/vt_mix.py sma_tile=build/sma_tile/final.def sma_top=build/sma_top/final.def

vt-mix-fault:
	rm -rf $(CHECKS_FAULTS)/vt_mix
	mkdir -p $(CHECKS_FAULTS)/vt_mix
	python3 checks/plant_fault.py swap-vt --def build/sma_tile/final.def --source R --target SL \
	  --output $(CHECKS_FAULTS)/vt_mix/final.def
	$(call expect_failure,python3 checks/vt_mix.py sma_tile=$(CHECKS_FAULTS)/vt_mix/final.def,\
	  '^FAIL  sma_tile SLVT:' '^FAIL  sma_tile RVT:',$(CHECKS_FAULTS)/vt_mix/check.log)

# Insertion delay, skew and port register arrival, flat across the top,
# and the tile alone against its share of the budgets
clock-tree:
	TILE_SIGNOFF=$(TILE_SIGNOFF_RUN) TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) bash checks/clock_tree.sh sma_top

clock-tree-tile:
	TILE_SIGNOFF=$(TILE_SIGNOFF_RUN) bash checks/clock_tree.sh sma_tile

# The fault loads one leaf clock net of the tile forty times over
clock-tree-fault:
	rm -rf $(CHECKS_FAULTS)/clock_tree
	mkdir -p $(CHECKS_FAULTS)/clock_tree/run/layout $(CHECKS_FAULTS)/clock_tree/run/parasitics
	cp $(TILE_SIGNOFF_RUN)/layout/final.v $(CHECKS_FAULTS)/clock_tree/run/layout/
	python3 checks/plant_fault.py scale-capacitance --spef $(TILE_SIGNOFF_RUN)/parasitics/SS.spef \
	  --net-pattern 'clknet_leaf_\d+_clk' --factor 40 --output $(CHECKS_FAULTS)/clock_tree/run/parasitics/SS.spef
	$(call expect_failure,TILE_SIGNOFF=$(CHECKS_FAULTS)/clock_tree/run CORNERS=SS WORK=$(CHECKS_FAULTS)/clock_tree/check \
	  bash checks/clock_tree.sh sma_tile,'^FAIL  skew SS:',$(CHECKS_FAULTS)/clock_tree/check.log)

# Stream ports of the top against the neighbours' clock, at SS and at both
# ends of the stated range at FF
port-timing:
	TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) bash checks/port_timing.sh

# The fault gives every net of the top ten times its capacitance; the
# check must then fail on the outputs' setup, which passes on the layout
port-timing-fault:
	rm -rf $(CHECKS_FAULTS)/port_timing
	mkdir -p $(CHECKS_FAULTS)/port_timing/run/layout $(CHECKS_FAULTS)/port_timing/run/parasitics
	cp $(TOP_SIGNOFF_RUN)/layout/final.v $(CHECKS_FAULTS)/port_timing/run/layout/
	for corner in SS FF; do \
	  python3 checks/plant_fault.py scale-capacitance --spef $(TOP_SIGNOFF_RUN)/parasitics/$$corner.spef \
	    --factor 10 --output $(CHECKS_FAULTS)/port_timing/run/parasitics/$$corner.spef || exit 1; \
	done
	$(call expect_failure,TOP_SIGNOFF=$(CHECKS_FAULTS)/port_timing/run WORK=$(CHECKS_FAULTS)/port_timing/check \
	  bash checks/port_timing.sh,'^FAIL  setup outputs SS at 590 ps:',$(CHECKS_FAULTS)/port_timing/check.log)

# Setup and hold of the top with its tiles, both modes, both corners
flat-timing:
	TILE_SIGNOFF=$(TILE_SIGNOFF_RUN) TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) bash checks/flat_timing.sh

# The first fault gives every net of the tile ten times its capacitance;
# only the functional mode at SS is run. The second holds the scan enable
# at the tile's port in shift mode, which stops the clock at every gate:
# the tile alone, at FF, must then find flops without a clock arrival.
flat-timing-fault:
	rm -rf $(CHECKS_FAULTS)/flat_timing
	mkdir -p $(CHECKS_FAULTS)/flat_timing/run/layout $(CHECKS_FAULTS)/flat_timing/run/parasitics
	cp $(TILE_SIGNOFF_RUN)/layout/final.v $(CHECKS_FAULTS)/flat_timing/run/layout/
	python3 checks/plant_fault.py scale-capacitance --spef $(TILE_SIGNOFF_RUN)/parasitics/SS.spef \
	  --factor 10 --output $(CHECKS_FAULTS)/flat_timing/run/parasitics/SS.spef
	$(call expect_failure,TILE_SIGNOFF=$(CHECKS_FAULTS)/flat_timing/run TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) MODES=func CORNERS=SS \
	  WORK=$(CHECKS_FAULTS)/flat_timing/check bash checks/flat_timing.sh,'^FAIL  setup func SS:',\
	  $(CHECKS_FAULTS)/flat_timing/check.log)
	mkdir -p $(CHECKS_FAULTS)/flat_timing/constraints
	sed 's/^\( *\)set_case_analysis 1 \[get_pins .*/\1set_case_analysis 1 [get_ports scan_en]/' constraints/sma_tile.shift.sdc \
	  > $(CHECKS_FAULTS)/flat_timing/constraints/sma_tile.shift.sdc
	! cmp -s constraints/sma_tile.shift.sdc $(CHECKS_FAULTS)/flat_timing/constraints/sma_tile.shift.sdc
	$(call expect_failure,TILE_SIGNOFF=$(TILE_SIGNOFF_RUN) LEVEL=sma_tile MODES=shift CORNERS=FF \
	  SDC_DIR=$(CHECKS_FAULTS)/flat_timing/constraints WORK=$(CHECKS_FAULTS)/flat_timing/check_shift \
	  bash checks/flat_timing.sh,'^FAIL  clock arrival shift FF: 151 of 5412 flops',$(CHECKS_FAULTS)/flat_timing/check_shift.log)

# Utilization and aspect of the final tile, die aspect and channels of the top
outline:
	bash checks/outline.sh

# The fault makes the tile's die taller and moves the east column of tiles
outline-fault:
	rm -rf $(CHECKS_FAULTS)/outline
	mkdir -p $(CHECKS_FAULTS)/outline
	python3 checks/plant_fault.py stretch-die --def build/sma_tile/final.def --factor 1.3 \
	  --output $(CHECKS_FAULTS)/outline/sma_tile.def
	python3 checks/plant_fault.py move-tiles --def build/sma_top/final.def --shift-um 6 \
	  --output $(CHECKS_FAULTS)/outline/sma_top.def
	$(call expect_failure,TILE_DEF=$(CHECKS_FAULTS)/outline/sma_tile.def TOP_DEF=$(CHECKS_FAULTS)/outline/sma_top.def \
	  WORK=$(CHECKS_FAULTS)/outline/check bash checks/outline.sh,'^FAIL  tile aspect:' '^FAIL  channels:',\
	  $(CHECKS_FAULTS)/outline/check.log)
	python3 checks/plant_fault.py stretch-die --def build/sma_tile/final.def --axis x --factor 1.05 \
	  --output $(CHECKS_FAULTS)/outline/sma_tile_wide.def
	$(call expect_failure,TILE_DEF=$(CHECKS_FAULTS)/outline/sma_tile_wide.def TOP_DEF=build/sma_top/final.def \
	  WORK=$(CHECKS_FAULTS)/outline/check_wide bash checks/outline.sh,'^FAIL  tile width:',\
	  $(CHECKS_FAULTS)/outline/check_wide.log)
