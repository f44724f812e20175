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
# cannot parse, on a session without its clock cells and on a top session
# without its worst SRAM path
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
	mkdir -p $(VT_TIMING_FAULTS)/no_sram
	cp $(VT_TIMING_SESSIONS) $(VT_TIMING_FAULTS)/no_sram/
	sed -i '/^sram_setup\t/d' $(VT_TIMING_FAULTS)/no_sram/sma_top.SS.func.tsv
	$(call expect_failure,python3 flow/report/vt_timing.py --output $(VT_TIMING_FAULTS)/vt_timing.rst \
	  $(VT_TIMING_FAULTS)/unparsed/*.tsv,'^ERROR  unparsed line [0-9]+ of .*sma_top.FF.shift.tsv: slack -3.0',\
	  $(VT_TIMING_FAULTS)/unparsed.log)
	$(call expect_failure,python3 flow/report/vt_timing.py --output $(VT_TIMING_FAULTS)/vt_timing.rst \
	  $(VT_TIMING_FAULTS)/unclocked/*.tsv,'^ERROR  .*sma_tile.SS.func.tsv lacks clock cells',\
	  $(VT_TIMING_FAULTS)/unclocked.log)
	$(call expect_failure,python3 flow/report/vt_timing.py --output $(VT_TIMING_FAULTS)/vt_timing.rst \
	  $(VT_TIMING_FAULTS)/no_sram/*.tsv,'^ERROR  .*sma_top.SS.func.tsv lacks sram_setup',\
	  $(VT_TIMING_FAULTS)/no_sram.log)

# Extraction of a routed level against sign-off's, net by net and layer
# by layer, with the level timed at SS and FF on sign-off's parasitics,
# on the layout's own and on the flow's extraction as now set. Name
# another layout, sign-off run or tile views by the variables below.
PARASITICS_LEVEL ?= sma_top
PARASITICS_LAYOUT ?= build/$(PARASITICS_LEVEL)
PARASITICS_SIGNOFF ?= build/signoff/$(PARASITICS_LEVEL)/parasitics
PARASITICS_TILE_VIEWS ?= $(TOP_VIEWS)
PARASITICS_FIGURES ?= $(PARASITICS_SIGNOFF)/../report.json
PARASITICS_DIR ?= build/reports/parasitics/$(PARASITICS_LEVEL)
PARASITICS_SESSIONS := $(foreach source,signoff layout flow,$(foreach corner,SS FF,$(PARASITICS_DIR)/$(source).$(corner).tsv))

# Time the layout on one set of parasitics:
# $(call parasitics_session,SOURCE,CORNER,SPEF or extract)
define parasitics_session
$(PARASITICS_DIR)/$(1).$(2).tsv: $(PARASITICS_LAYOUT)/final.odb $(if $(filter extract,$(3)),$(EXTRACTION_RULES) flow/common/extraction.tcl,$(3)) \
  flow/report/parasitics_timing.tcl flow/tile/platform.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	LEVEL=$(PARASITICS_LEVEL) CORNER=$(2) DATABASE=$(PARASITICS_LAYOUT)/final.odb PARASITICS=$(3) \
	  TILE_VIEWS=$(PARASITICS_TILE_VIEWS) OUTPUT=$$@ $$(call lay_out,flow/report/parasitics_timing.tcl,$$(@:.tsv=.log))
	test -s $$@
endef
$(foreach corner,SS FF,$(eval $(call parasitics_session,signoff,$(corner),$(PARASITICS_SIGNOFF)/$(corner).spef)))
$(foreach corner,SS FF,$(eval $(call parasitics_session,layout,$(corner),$(PARASITICS_LAYOUT)/final.spef)))
$(foreach corner,SS FF,$(eval $(call parasitics_session,flow,$(corner),extract)))

PARASITICS_COMPARISON = python3 flow/report/parasitics.py --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --def $(PARASITICS_LAYOUT)/final.def \
  --reference signoff $(PARASITICS_SIGNOFF)/SS.spef $(1)/signoff.SS.tsv $(1)/signoff.FF.tsv \
  --candidate layout $(PARASITICS_LAYOUT)/final.spef $(1)/layout.SS.tsv $(1)/layout.FF.tsv \
  --candidate flow $(PARASITICS_DIR)/flow.SS.tsv.spef $(1)/flow.SS.tsv $(1)/flow.FF.tsv \
  --figures $(PARASITICS_FIGURES) --output $(2)/report.rst --nets $(2)/nets.tsv

.PHONY: parasitics-report parasitics-report-fault
parasitics-report: $(PARASITICS_SESSIONS) flow/report/parasitics.py $(PARASITICS_LAYOUT)/final.def
	$(call PARASITICS_COMPARISON,$(PARASITICS_DIR),$(PARASITICS_DIR))

# The comparison must stop on a session that a missing SPEF ended, and
# on a session's file that was cut short
PARASITICS_FAULTS := $(PARASITICS_DIR)/faults
parasitics-report-fault: $(PARASITICS_SESSIONS)
	rm -rf $(PARASITICS_FAULTS)
	mkdir -p $(PARASITICS_FAULTS)
	$(call expect_failure,LEVEL=$(PARASITICS_LEVEL) CORNER=SS DATABASE=$(PARASITICS_LAYOUT)/final.odb \
	  PARASITICS=$(PARASITICS_FAULTS)/missing.spef TILE_VIEWS=$(PARASITICS_TILE_VIEWS) \
	  OUTPUT=$(PARASITICS_FAULTS)/signoff.SS.tsv $(call lay_out,flow/report/parasitics_timing.tcl,$(PARASITICS_FAULTS)/session.log),\
	  '^ERROR  $(PARASITICS_LEVEL) SS missing.spef: missing or empty input .*missing.spef',$(PARASITICS_FAULTS)/missing_spef.log)
	cp $(PARASITICS_SESSIONS) $(PARASITICS_FAULTS)/
	sed -i '$$d' $(PARASITICS_FAULTS)/layout.FF.tsv
	$(call expect_failure,$(call PARASITICS_COMPARISON,$(PARASITICS_FAULTS),$(PARASITICS_FAULTS)),\
	  '^ERROR  .*layout.FF.tsv is not a whole timing session',$(PARASITICS_FAULTS)/cut_short.log)
