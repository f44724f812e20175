# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_LEVELS := sma_tile sma_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Constraints for the chip, one file a mode, with the clock arrival that
# the port delays count from in place of the arrival procedures' reference register.
# The open timer measures it on the final netlist and the level's own
# parasitics, one mode and corner a session.
TIMER_VERSION = $(shell sta -version 2>&1)
TCL_VERSION = $(shell echo 'puts [info patchlevel]' | tclsh)

# Rules of one level: $(call handoff_sdc,KEY,LEVEL,NETLIST,MORE_INPUTS)
define handoff_sdc
$(1)_arrivals := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=build/$(2)/views/clock_arrival_$(mode)_%.txt))
.PHONY: $(1)-sdc
$(1)-sdc: $(HANDOFF_MODES:%=build/$(2)/views/$(2).%.sdc)

build/$(2)/stamps/arrival_%: $(3) build/$(2)/final.spef $(HANDOFF_MODES:%=constraints/$(2).%.sdc) $(4) \
  flow/clock_arrival.tcl flow/timer_session.tcl flow/tile/platform.tcl $(1)-always
	$$(call stamp,$$(TIMER_VERSION) $$*)

build/$(2)/stamps/sdc_%: constraints/$(2).%.sdc $(addprefix build/$(2)/views/clock_arrival_%_,$(HANDOFF_CORNERS:=.txt)) \
  flow/handoff_sdc.tcl $(1)-always
	$$(call stamp,$$(TCL_VERSION))

.SECONDARY: $$($(1)_arrivals) $$($(1)_arrivals:build/$(2)/views/clock_arrival_%.txt=build/$(2)/stamps/arrival_%) \
  $(HANDOFF_MODES:%=build/$(2)/stamps/sdc_%)

build/$(2)/views/clock_arrival_%.txt: build/$(2)/stamps/arrival_%
	@mkdir -p $$(@D) build/$(2)/logs
	rm -f $$@
	LEVEL=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) NETLIST=$(3) \
	  SPEF=build/$(2)/final.spef TILE_LIBERTY=build/sma_tile/views/sma_tile_$$(word 2,$$(subst _, ,$$*)).lib \
	  OUTPUT=$$@ sta -no_splash -exit -threads $$(FLOW_THREADS) flow/clock_arrival.tcl \
	  > build/$(2)/logs/clock_arrival_$$*.log 2>&1
	test -s $$@

build/$(2)/views/$(2).%.sdc: build/$(2)/stamps/sdc_%
	tclsh flow/handoff_sdc.tcl constraints/$(2).$$*.sdc $$@ \
	  $$(addprefix build/$(2)/views/clock_arrival_$$*_,$(HANDOFF_CORNERS:=.txt))
endef

$(eval $(call handoff_sdc,tile,sma_tile,build/sma_tile/final.v,))
$(eval $(call handoff_sdc,top,sma_top,build/sma_top/views/sma_top.v,$(HANDOFF_CORNERS:%=build/sma_tile/views/sma_tile_%.lib)))

# Copy the views into build/handoff/LEVEL: GDS, LEF, the scan-inserted
# netlist, Liberty by corner, SPEF by extraction corner and SDC by mode.
# The kit has one set of extraction rules, so the three SPEF files are
# copies of one extraction.
HANDOFF_FILES :=
handoff_netlist_sma_tile := build/sma_tile/final.v
handoff_netlist_sma_top := build/sma_top/views/sma_top.v

# Copy one file into the hand-off: $(call handoff_file,SOURCE,TARGET)
define handoff_file
HANDOFF_FILES += $(2)
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_file,build/$(level)/final.gds,$(HANDOFF)/$(level)/$(level).gds)) \
  $(eval $(call handoff_file,build/$(level)/views/$(level).lef,$(HANDOFF)/$(level)/$(level).lef)) \
  $(eval $(call handoff_file,$(handoff_netlist_$(level)),$(HANDOFF)/$(level)/$(level).v)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_file,build/$(level)/views/$(level)_$(corner).lib,$(HANDOFF)/$(level)/$(level)_$(corner).lib))) \
  $(foreach extraction,rcmax rcmin rctyp, \
    $(eval $(call handoff_file,build/$(level)/final.spef,$(HANDOFF)/$(level)/$(level)_$(extraction).spef))) \
  $(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_file,build/$(level)/views/$(level).$(mode).sdc,$(HANDOFF)/$(level)/$(level).$(mode).sdc))))

.PHONY: views
views: $(HANDOFF_FILES)
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && ls -l $(HANDOFF_LEVELS:%=%/*)
