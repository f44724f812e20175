# Tile flow from synthesis to placement

TILE := sma_tile
TILE_BUILD := build/$(TILE)
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_RTL := rtl/sma_pkg.sv $(sort $(wildcard rtl/sma_tile*.sv))
TILE_SDC := constraints/sma_tile.func.sdc
TILE_SESSION := flow/tile/platform.tcl flow/tile/session.tcl flow/common/session.tcl

.PHONY: tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-picture tile-always
.PHONY: tile-cts tile-route tile-final tile-gds tile-views
tile: tile-place tile-picture
tile-always:

# Synthesis
tile-synth: $(TILE_BUILD)/synth/$(TILE).v

$(TILE_STAMPS)/synth: $(TILE_RTL) $(TILE_SDC) $(SYNTHESIS_SCRIPT) flow/tile/platform.tcl tile-always
	$(call stamp,$(SYNTHESIS_VERSION))

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_STAMPS)/synth
	@mkdir -p $(@D) $(TILE_LOGS)
	rm -f $@
	$(call synthesize,$(TILE),$(@D),$(TILE_RTL),$(TILE_LOGS)/synth.log)
	test -s $@

# Layout stages, each from the database of the one before
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-pdn: $(TILE_BUILD)/pdn.odb
tile-place: $(TILE_BUILD)/placed.odb

$(TILE_STAMPS)/floorplan: $(TILE_BUILD)/synth/$(TILE).v flow/tile/floorplan.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/scan: $(TILE_BUILD)/floorplan.odb flow/tile/scan.tcl flow/common/scan.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/pdn: $(TILE_BUILD)/scan.odb flow/tile/pdn.tcl $(TILE_SESSION) tile-always
	$(call stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/placed: $(TILE_BUILD)/pdn.odb flow/tile/place.tcl flow/common/scan.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call stamp,$(LAYOUT_VERSION))

tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb

$(TILE_STAMPS)/cts: $(TILE_BUILD)/placed.odb flow/tile/cts.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call stamp,$(LAYOUT_VERSION) $(CLOCK_TREE_OPTIONS))

$(TILE_STAMPS)/route: $(TILE_BUILD)/cts.odb flow/tile/route.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/final: $(TILE_BUILD)/route.odb flow/tile/final.tcl $(TILE_SESSION) $(TILE_SDC) \
  $(EXTRACTION_RULES) flow/common/extraction.tcl tile-always
	$(call stamp,$(LAYOUT_VERSION))

tile_script_floorplan := flow/tile/floorplan.tcl
tile_script_scan := flow/tile/scan.tcl
tile_script_pdn := flow/tile/pdn.tcl
tile_script_placed := flow/tile/place.tcl
tile_script_cts := flow/tile/cts.tcl
tile_script_route := flow/tile/route.tcl
tile_script_final := flow/tile/final.tcl

$(TILE_BUILD)/%.odb: $(TILE_STAMPS)/%
	@mkdir -p $(TILE_LOGS)
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) $(call lay_out,$(tile_script_$*),$(TILE_LOGS)/$*.log)
	test -s $@

# Files that a stage writes beside its database
$(TILE_BUILD)/placed.def $(TILE_BUILD)/scan.v $(TILE_BUILD)/chains.txt: $(TILE_BUILD)/placed.odb
$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb

# Pictures of the placed and the final tile, drawn by OpenROAD from the
# DEF, because the layout tool draws none and its database is not
# OpenROAD's
tile-picture: $(TILE_BUILD)/placed.png

$(TILE_STAMPS)/picture: $(TILE_BUILD)/placed.def flow/tile/picture.tcl flow/tile/platform.tcl tile-always
	$(call stamp,$(shell openroad -version 2>&1))

$(TILE_STAMPS)/picture_final: $(TILE_BUILD)/final.def flow/tile/picture.tcl flow/tile/platform.tcl tile-always
	$(call stamp,$(shell openroad -version 2>&1))

$(TILE_BUILD)/placed.png: $(TILE_STAMPS)/picture
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) TILE_PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_LOGS)/picture.log 2>&1
	test -s $@

$(TILE_BUILD)/final.png: $(TILE_STAMPS)/picture_final
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) TILE_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_LOGS)/picture_final.log 2>&1
	test -s $@

# GDS of the final tile, every standard cell an instance of its own layout
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.png
tile-gds: $(TILE_BUILD)/final.gds

$(TILE_STAMPS)/gds: $(TILE_BUILD)/final.def $(STREAM_SCRIPT) tile-always
	$(call stamp,$(STREAM_VERSION))

$(TILE_BUILD)/final.gds: $(TILE_STAMPS)/gds
	$(call stream_gds,$(TILE),$(TILE_BUILD)/final.def,,,,$(TILE_LOGS)/stream.log)

# Views for the top: the abstract, and one timing view a corner, each
# written in a session of its own from constraints without a driving cell
TILE_VIEWS := $(TILE_BUILD)/views
TILE_CORNERS := SS TT FF
tile-views: $(TILE_VIEWS)/$(TILE).lef $(TILE_CORNERS:%=$(TILE_VIEWS)/$(TILE)_%.lib)

$(TILE_VIEWS)/view.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TILE_STAMPS)/abstract: $(TILE_BUILD)/final.odb flow/tile/abstract.tcl $(TILE_SESSION) tile-always
	$(call stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/view_%: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_VIEWS)/view.sdc flow/tile/timing_view.tcl $(TILE_SESSION) tile-always
	$(call stamp,$(LAYOUT_VERSION) $*)

.SECONDARY: $(TILE_CORNERS:%=$(TILE_STAMPS)/view_%)

$(TILE_VIEWS)/$(TILE).lef: $(TILE_STAMPS)/abstract
	@mkdir -p $(@D)
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) $(call lay_out,flow/tile/abstract.tcl,$(TILE_LOGS)/abstract.log)
	test -s $@

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_STAMPS)/view_%
	@mkdir -p $(@D)
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) VIEW_CORNER=$* $(call lay_out,flow/tile/timing_view.tcl,$(TILE_LOGS)/view_$*.log)
	test -s $@

# Equivalence with the RTL: the synthesized netlist, and the final one
# with its chains, scan_en held at 0
TILE_EQUIV := $(TILE_BUILD)/equiv
TILE_LIBRARIES := $(foreach flavour,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))

.PHONY: tile-equiv tile-equiv-final
tile-equiv: $(TILE_BUILD)/synth/$(TILE).v
	$(call prove_equivalence,$(TILE_EQUIV)/synth,$(TILE),$<,$(TILE_BUILD)/synth/hints,$(TILE_RTL),$(TILE_LIBRARIES),)

tile-equiv-final: $(TILE_BUILD)/final.v
	$(call prove_equivalence,$(TILE_EQUIV)/final,$(TILE),$<,$(TILE_BUILD)/synth/hints,$(TILE_RTL),$(TILE_LIBRARIES),scan)
