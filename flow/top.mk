# Top flow from synthesis to the placed database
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
TOP_SESSION := flow/tile/platform.tcl flow/top/session.tcl

# The tile's abstract and slow timing view, which the tile flow writes from
# its final database and every top session reads
TOP_VIEWS := build/sma_tile/views
TOP_SESSION_VIEWS := $(TOP_VIEWS)/sma_tile.lef $(TOP_VIEWS)/sma_tile_SS.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-picture top-always
top-always:

# Write the stamp of a stage from its inputs and the tool version
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out top-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis with the tile as its slow timing view
top-synth: $(TOP_BUILD)/synth/$(TOP).v

$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS)/sma_tile_SS.lib tools/synth_top.tcl flow/tile/platform.tcl top-always
	$(call top_stamp,$(SYNTHESIS_VERSION))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_STAMPS)/synth
	@mkdir -p $(@D) $(TOP_LOGS)
	rm -f $@
	$(call synthesize_top,$(@D),$(TOP_VIEWS)/sma_tile_SS.lib,$(TOP_RTL),$(TOP_LOGS)/synth.log)
	test -s $@

# Layout stages, each from the database of the one before
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/synth/$(TOP).v $(TOP_SESSION_VIEWS) flow/top/floorplan.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call top_stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/pdn: $(TOP_BUILD)/floorplan.odb $(TOP_SESSION_VIEWS) flow/top/pdn.tcl $(TOP_SESSION) top-always
	$(call top_stamp,$(LAYOUT_VERSION))

$(TOP_STAMPS)/placed: $(TOP_BUILD)/pdn.odb $(TOP_SESSION_VIEWS) flow/top/place.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call top_stamp,$(LAYOUT_VERSION))

top_script_floorplan := flow/top/floorplan.tcl
top_script_pdn := flow/top/pdn.tcl
top_script_placed := flow/top/place.tcl

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/placed.odb: $(TOP_BUILD)/%.odb: $(TOP_STAMPS)/%
	@mkdir -p $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,$(top_script_$*),$(TOP_LOGS)/$*.log)
	test -s $@

# Congestion and timing of a global route of the placed top, as a report
top-congestion: $(TOP_BUILD)/reports/route_estimate.rpt

$(TOP_STAMPS)/route_estimate: $(TOP_BUILD)/placed.odb $(TOP_SESSION_VIEWS) flow/top/route_estimate.tcl $(TOP_SESSION) $(TOP_SDC) top-always
	$(call top_stamp,$(LAYOUT_VERSION))

$(TOP_BUILD)/reports/route_estimate.rpt: $(TOP_STAMPS)/route_estimate
	@mkdir -p $(TOP_LOGS)
	rm -f $@
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(call lay_out,flow/top/route_estimate.tcl,$(TOP_LOGS)/route_estimate.log)
	test -s $@

# Picture of the placed top, drawn by OpenROAD from the DEF, because the
# layout tool draws none and its database is not OpenROAD's
top-picture: $(TOP_BUILD)/placed.png

$(TOP_STAMPS)/picture: $(TOP_BUILD)/placed.def $(TOP_VIEWS)/sma_tile.lef flow/top/picture.tcl flow/tile/platform.tcl top-always
	$(call top_stamp,openroad)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/placed.odb

$(TOP_BUILD)/placed.png: $(TOP_STAMPS)/picture
	TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) TOP_PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	test -s $@
