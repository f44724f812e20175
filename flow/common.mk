# Make rules that both levels use

# Write the stamp of a stage from its inputs and the tool version. The
# stamp holds a hash of their content and is rewritten only when that hash
# changes, so a stage reruns when an input really changed, not when a file
# was only touched or rebuilt to the same bytes. Each level's phony
# prerequisite that makes the stamp rule run every time ends in -always.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out %-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Views and layouts of the platform
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PLATFORM_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# GDS of a level's final DEF, streamed by KLayout with the platform's layer
# map. Standard cells and blocks stay instances of their own layouts, and
# the empty cells named, which have no layout in the kit, stay empty.
# $(call stream_gds,DESIGN,DEF,MACRO_LEFS,BLOCK_GDS,EMPTY_CELLS,LOG)
STREAM_SCRIPT := flow/common/stream.py
STREAM_VERSION = $(shell klayout -v 2>&1)
define stream_gds
	rm -f $@
	klayout -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_LEFS) $(3)" \
	  -rd cells="$(PLATFORM_CELL_GDS)" -rd blocks="$(4)" -rd empty="$(5)" \
	  -rd design=$(1) -rd source=$(2) -rd target=$@ -r $(STREAM_SCRIPT) > $(6) 2>&1
	test -s $@
endef

# Extraction rules of the layout flow, written from the kit's with each
# metal's resistance, ground and coupling capacitance scaled by the
# factors given as LAYER:RESISTANCE:GROUND:COUPLING. The capacitance
# factors bring each metal's capacitance per um to what sign-off extracts
# from the same rules: the layout's own extraction read M2 22% and M3 to
# M5 3 to 7% above it, and M6 and M7 2 to 4% below (run extraction-1).
# Sign-off also puts the whole coupling of a straight wire at its far
# end, where the layout's extraction spreads it along the wire, so a long
# wire reads slower there: M6 and M7, on which the H-tree runs up to
# 230 um without a via, get a quarter more resistance to stand for it,
# which brought the tile clock pins from 8 to 16 ps early to within
# 3.4 ps of sign-off's.
EXTRACTION_DIR := build/extraction
export EXTRACTION_RULES := $(EXTRACTION_DIR)/rcx_patterns.rules
EXTRACTION_FACTORS := M2:1.0:0.824:0.824 M3:1.0:0.931:0.931 M4:1.0:0.966:0.966 M5:1.0:0.931:0.931 \
  M6:1.25:1.024:1.024 M7:1.25:1.042:1.042

.PHONY: extraction-always
extraction-always:

$(EXTRACTION_DIR)/stamp: flow/common/extraction_rules.py $(PLATFORM)/rcx_patterns.rules extraction-always
	$(call stamp,$(EXTRACTION_FACTORS))

$(EXTRACTION_RULES): $(EXTRACTION_DIR)/stamp
	python3 flow/common/extraction_rules.py --rules $(PLATFORM)/rcx_patterns.rules --output $@ $(EXTRACTION_FACTORS)
