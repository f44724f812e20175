# Top flow from synthesis to the streamed layout
#
# Stages rerun only when the content of their inputs changes: each has a
# stamp that holds a hash of its inputs and is rewritten only when that
# hash changes.

include tools/top.mk

TOP := sma_top
TOP_BUILD := build/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL := rtl/sma_pkg.sv $(sort $(wildcard rtl/sma_top*.sv)) rtl/sma_meta_ram.sv
TOP_SDC := constraints/sma_top.func.sdc constraints/sma_top.shift.sdc
TOP_SESSION := flow/tile/platform.tcl flow/top/session.tcl flow/common/session.tcl

# The tile's abstract and slow timing view, which the tile flow writes from
# its final database and every top session reads
TOP_VIEWS := build/sma_tile/views
TOP_SESSION_VIEWS := $(TOP_VIEWS)/sma_tile.lef $(TOP_VIEWS)/sma_tile_SS.lib

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-congestion top-picture top-always
.PHONY: top-cts top-route top-final top-gds
top-always:

# Synthesis with the SRAM and the tile as their slow timing views
TOP_MACRO_LIBERTY := $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_VIEWS)/sma_tile_SS.lib
top-synth: $(TOP_BUILD)/synth/$(TOP).v

$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBERTY) $(SYNTHESIS_SCRIPT) flow/tile/platform.tcl top-always
	$(call stamp,$(SYNTHESIS_VERSION))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_STAMPS)/synth
	@mkdir -p $(@D) $(TOP_LOGS)
	rm -f $@
	$(call synthesize,$(TOP),$(@D),$(TOP_MACRO_LIBERTY) $(TOP_RTL),$(TOP_LOGS)/synth.log)
	test -s $@

# Layout stages, each from the database of the one before
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/synth/$(TOP).v $(TOP_SESSION_VIEWS) flow/top/floorplan.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/scan: $(TOP_BUILD)/floorplan.odb $(TOP_SESSION_VIEWS) flow/top/scan.tcl flow/common/scan.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/pdn: $(TOP_BUILD)/scan.odb $(TOP_SESSION_VIEWS) flow/top/pdn.tcl $(TOP_SESSION) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/placed: $(TOP_BUILD)/pdn.odb $(TOP_SESSION_VIEWS) flow/top/place.tcl flow/common/scan.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call stamp,$(LAYOUT_VERSION))

# Stages after placement read the fast corner too
TOP_CORNER_VIEWS := $(TOP_SESSION_VIEWS) $(TOP_VIEWS)/sma_tile_FF.lib

$(TOP_STAMPS)/cts: $(TOP_BUILD)/placed.odb $(TOP_CORNER_VIEWS) flow/top/cts.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call stamp,$(LAYOUT_VERSION) $(TOP_GATED_TREE_OPTIONS) $(TOP_TREE_OPTIONS))

$(TOP_STAMPS)/route: $(TOP_BUILD)/cts.odb $(TOP_CORNER_VIEWS) flow/top/route.tcl $(TOP_ROUTE_HOOKS) $(TOP_SESSION) $(TOP_SDC) \
  $(EXTRACTION_RULES) flow/common/extraction.tcl top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/final: $(TOP_BUILD)/route.odb $(TOP_CORNER_VIEWS) flow/top/final.tcl $(TOP_SESSION) $(TOP_SDC) \
  $(EXTRACTION_RULES) flow/common/extraction.tcl top-always
	$(call stamp,$(LAYOUT_VERSION))

top_script_floorplan := flow/top/floorplan.tcl
top_script_scan := flow/top/scan.tcl
top_script_pdn := flow/top/pdn.tcl
top_script_placed := flow/top/place.tcl
top_script_cts := flow/top/cts.tcl
top_script_route := flow/top/route.tcl
top_script_final := flow/top/final.tcl
TOP_STAGES := floorplan scan pdn placed cts route final

$(TOP_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(TOP_STAMPS)/%
	@mkdir -p $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,$(top_script_$*),$(TOP_LOGS)/$*.log)
	test -s $@

# Files that a stage writes beside its database
$(TOP_BUILD)/placed.def $(TOP_BUILD)/scan.v $(TOP_BUILD)/chains.txt: $(TOP_BUILD)/placed.odb
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# Congestion and timing of a global route of the placed top, as a report
top-congestion: $(TOP_BUILD)/reports/route_estimate.rpt

$(TOP_STAMPS)/route_estimate: $(TOP_BUILD)/placed.odb $(TOP_SESSION_VIEWS) flow/top/route_estimate.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_BUILD)/reports/route_estimate.rpt: $(TOP_STAMPS)/route_estimate
	@mkdir -p $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,flow/top/route_estimate.tcl,$(TOP_LOGS)/route_estimate.log)
	test -s $@

# Time the final top again on the flow's present extraction, without
# changing it, into reports/retime.rpt. The final database is not a
# prerequisite, so that a layout made elsewhere can be timed by naming
# its folder as TOP_BUILD.
.PHONY: top-retime
top-retime: $(EXTRACTION_RULES) flow/top/retime.tcl flow/common/extraction.tcl
	@mkdir -p $(TOP_LOGS)
	test -s $(TOP_BUILD)/final.odb
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,flow/top/retime.tcl,$(TOP_LOGS)/retime.log)

# Pictures of the placed and the final top, drawn by OpenROAD from the
# DEF, because the layout tool draws none and its database is not
# OpenROAD's
top-picture: $(TOP_BUILD)/placed.png

$(TOP_STAMPS)/picture_%: $(TOP_BUILD)/%.def $(TOP_VIEWS)/sma_tile.lef flow/top/picture.tcl flow/tile/platform.tcl top-always
	$(call stamp,openroad)

.SECONDARY: $(TOP_STAMPS)/picture_placed $(TOP_STAMPS)/picture_final

$(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png: $(TOP_BUILD)/%.png: $(TOP_STAMPS)/picture_%
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) TOP_PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_$*.log 2>&1
	test -s $@

# GDS of the final top. Standard cells and tiles stay instances of their
# own layouts, and the SRAM, whose kit has no layout, stays an empty cell as
# in the platform's own merge.
TOP_MACRO_LEFS := $(PLATFORM)/lef/fakeram7_256x32.lef $(abspath $(TOP_VIEWS)/sma_tile.lef)
TOP_TILE_GDS := build/sma_tile/final.gds

top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
top-gds: $(TOP_BUILD)/final.gds

$(TOP_STAMPS)/gds: $(TOP_BUILD)/final.def $(TOP_TILE_GDS) $(TOP_VIEWS)/sma_tile.lef $(STREAM_SCRIPT) top-always
	$(call stamp,$(STREAM_VERSION))

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds
	$(call stream_gds,$(TOP),$(TOP_BUILD)/final.def,$(TOP_MACRO_LEFS),$(TOP_TILE_GDS),fakeram7_256x32,$(TOP_LOGS)/stream.log)

# Views of the top for the chip: the abstract, and one timing view a
# corner, each written in a session of its own from constraints without
# a driving cell
TOP_OWN_VIEWS := $(TOP_BUILD)/views
TOP_CORNERS := SS TT FF
.PHONY: top-views
top-views: $(TOP_OWN_VIEWS)/$(TOP).lef $(TOP_CORNERS:%=$(TOP_OWN_VIEWS)/$(TOP)_%.lib)

$(TOP_OWN_VIEWS)/view.sdc: constraints/sma_top.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TOP_STAMPS)/abstract: $(TOP_BUILD)/final.odb $(TOP_SESSION_VIEWS) flow/top/abstract.tcl $(TOP_SESSION) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/view_%: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_OWN_VIEWS)/view.sdc $(TOP_SESSION_VIEWS) \
  $(TOP_VIEWS)/sma_tile_%.lib flow/top/timing_view.tcl $(TOP_SESSION) top-always
	$(call stamp,$(LAYOUT_VERSION) $*)

.SECONDARY: $(TOP_CORNERS:%=$(TOP_STAMPS)/view_%)

$(TOP_OWN_VIEWS)/$(TOP).lef: $(TOP_STAMPS)/abstract
	@mkdir -p $(@D) $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,flow/top/abstract.tcl,$(TOP_LOGS)/abstract.log)
	test -s $@

$(TOP_OWN_VIEWS)/$(TOP)_%.lib: $(TOP_STAMPS)/view_%
	@mkdir -p $(@D) $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) VIEW_CORNER=$* $(call lay_out,flow/top/timing_view.tcl,$(TOP_LOGS)/view_$*.log)
	test -s $@

# Sign-off configurations of the top with the chip's M8 straps at the
# worst offset of each rail, its last strap 40 um below the north edge.
# They are committed; the check target writes them afresh from the final
# DEF and fails where they differ.
TOP_FEED_CONFIGS := sma_top:VSS sma_top_vdd_north:VDD
.PHONY: top-feed-points top-feed-points-check
top-feed-points: $(TOP_BUILD)/final.def flow/top/feed_points.py
	$(foreach config,$(TOP_FEED_CONFIGS),python3 flow/top/feed_points.py $< \
	  --rail $(word 2,$(subst :, ,$(config))) > signoff/$(word 1,$(subst :, ,$(config))).toml &&) true

top-feed-points-check: $(TOP_BUILD)/final.def flow/top/feed_points.py
	@mkdir -p build/checks/feed_points
	$(foreach config,$(TOP_FEED_CONFIGS),python3 flow/top/feed_points.py $< \
	  --rail $(word 2,$(subst :, ,$(config))) > build/checks/feed_points/$(word 1,$(subst :, ,$(config))).toml &&) true
	@for config in $(foreach config,$(TOP_FEED_CONFIGS),$(word 1,$(subst :, ,$(config)))); do \
	  if cmp -s build/checks/feed_points/$$config.toml signoff/$$config.toml; then \
	    echo "PASS  feed points of signoff/$$config.toml"; \
	  else echo "FAIL  feed points of signoff/$$config.toml differ from the final DEF's"; exit 1; fi; \
	done

# Netlist for the chip, without the taps and fill that the final stage's
# netlist keeps
$(TOP_STAMPS)/netlist: $(TOP_BUILD)/final.odb $(TOP_SESSION_VIEWS) flow/top/netlist.tcl $(TOP_SESSION) top-always
	$(call stamp,$(LAYOUT_VERSION))

$(TOP_OWN_VIEWS)/$(TOP).v: $(TOP_STAMPS)/netlist
	@mkdir -p $(@D) $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,flow/top/netlist.tcl,$(TOP_LOGS)/netlist.log)
	test -s $@
