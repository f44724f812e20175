# Vt mix and timing of both levels' final routed databases

# The report goes to build/reports unless VT_TIMING_REPORT names another
# file, such as one in doc/
VT_TIMING_DIR := build/reports/vt_timing
VT_TIMING_REPORT ?= build/reports/vt_timing.rst
VT_TIMING_SCRIPTS := flow/report/vt_timing.tcl flow/tile/platform.tcl
VT_TIMING_SESSIONS := $(foreach level,sma_tile sma_top,$(foreach corner,SS FF,$(foreach mode,func shift,\
  $(VT_TIMING_DIR)/$(level).$(corner).$(mode).tsv)))

.PHONY: vt-timing-report vt-timing-report-fault
vt-timing-report: $(VT_TIMING_SESSIONS) flow/report/vt_timing.py
	python3 flow/report/vt_timing.py --output $(VT_TIMING_REPORT) $(VT_TIMING_SESSIONS)

# Time one level, corner and mode, named by the output LEVEL.CORNER.MODE.tsv:
# $(call time_layout,OUTPUT,DATABASE,PARASITICS)
define time_layout
	@mkdir -p $(@D)
	rm -f $(1)
	LEVEL=$(word 1,$(subst ., ,$(notdir $(1)))) CORNER=$(word 2,$(subst ., ,$(notdir $(1)))) \
	  MODE=$(word 3,$(subst ., ,$(notdir $(1)))) DATABASE=$(2) PARASITICS=$(3) TILE_VIEWS=$(TOP_VIEWS) OUTPUT=$(1) \
	  $(call lay_out,flow/report/vt_timing.tcl,$(1:.tsv=.log))
	test -s $(1)
endef

$(VT_TIMING_DIR)/sma_tile.%.tsv: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef \
  constraints/sma_tile.func.sdc constraints/sma_tile.shift.sdc $(VT_TIMING_SCRIPTS)
	$(call time_layout,$@,$(TILE_BUILD)/final.odb,$(TILE_BUILD)/final.spef)

$(VT_TIMING_DIR)/sma_top.%.tsv: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) \
  $(TOP_VIEWS)/sma_tile.lef $(TOP_VIEWS)/sma_tile_SS.lib $(TOP_VIEWS)/sma_tile_FF.lib $(VT_TIMING_SCRIPTS)
	$(call time_layout,$@,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.spef)

# The report must stop on a session whose database or parasitics are
# missing, on a database with a flop off the clock, on a line that it
# cannot parse and on a session without its clock cells
VT_TIMING_FAULTS := build/reports/faults/vt_timing
vt_timing_fault_session = LEVEL=sma_tile CORNER=SS MODE=func DATABASE=$(1) PARASITICS=$(2) \
  OUTPUT=$(VT_TIMING_FAULTS)/sma_tile.SS.func.tsv $(call lay_out,flow/report/vt_timing.tcl,$(VT_TIMING_FAULTS)/session.log)
vt-timing-report-fault: $(VT_TIMING_SESSIONS)
	rm -rf $(VT_TIMING_FAULTS)
	mkdir -p $(VT_TIMING_FAULTS)/unparsed $(VT_TIMING_FAULTS)/unclocked
	$(call expect_failure,$(call vt_timing_fault_session,$(VT_TIMING_FAULTS)/missing.odb,$(TILE_BUILD)/final.spef),\
	  '^ERROR  sma_tile func SS: missing or empty input .*missing.odb',$(VT_TIMING_FAULTS)/missing_database.log)
	$(call expect_failure,$(call vt_timing_fault_session,$(TILE_BUILD)/final.odb,$(VT_TIMING_FAULTS)/missing.spef),\
	  '^ERROR  sma_tile func SS: missing or empty input .*missing.spef',$(VT_TIMING_FAULTS)/missing_spef.log)
	DATABASE=$(TILE_BUILD)/final.odb OUTPUT=$(VT_TIMING_FAULTS)/cut_clock.odb \
	  $(call lay_out,flow/report/cut_clock.tcl,$(VT_TIMING_FAULTS)/cut_clock.log)
	$(call expect_failure,$(call vt_timing_fault_session,$(VT_TIMING_FAULTS)/cut_clock.odb,$(TILE_BUILD)/final.spef),\
	  '^ERROR  sma_tile func SS: the clock reaches [0-9]+ of [0-9]+ flops',$(VT_TIMING_FAULTS)/cut_clock_session.log)
	cp $(VT_TIMING_SESSIONS) $(VT_TIMING_FAULTS)/unparsed/
	cp $(VT_TIMING_SESSIONS) $(VT_TIMING_FAULTS)/unclocked/
	sed -i '/^setup/a slack -3.0' $(VT_TIMING_FAULTS)/unparsed/sma_top.FF.shift.tsv
	sed -i '/^clock\t/d' $(VT_TIMING_FAULTS)/unclocked/sma_tile.SS.func.tsv
	$(call expect_failure,python3 flow/report/vt_timing.py --output $(VT_TIMING_FAULTS)/vt_timing.rst \
	  $(VT_TIMING_FAULTS)/unparsed/*.tsv,'^ERROR  unparsed line [0-9]+ of .*sma_top.FF.shift.tsv: slack -3.0',\
	  $(VT_TIMING_FAULTS)/unparsed.log)
	$(call expect_failure,python3 flow/report/vt_timing.py --output $(VT_TIMING_FAULTS)/vt_timing.rst \
	  $(VT_TIMING_FAULTS)/unclocked/*.tsv,'^ERROR  .*sma_tile.SS.func.tsv lacks clock cells',\
	  $(VT_TIMING_FAULTS)/unclocked.log)
