# Tile flow from synthesis to placement

TILE := sma_tile
TILE_BUILD := build/$(TILE)
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_RTL := rtl/sma_pkg.sv $(sort $(wildcard rtl/sma_tile*.sv))
TILE_SDC := constraints/sma_tile.func.sdc
TILE_SESSION := flow/tile/platform.tcl flow/tile/session.tcl

.PHONY: tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-picture tile-always
tile: tile-place tile-picture
tile-always:

# Write the stamp of a stage from its inputs and the tool version. The
# stamp holds a hash of their content and is rewritten only when that hash
# changes, so a stage reruns when an input really changed, not when a file
# was only touched or rebuilt to the same bytes.
define tile_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out tile-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
tile-synth: $(TILE_BUILD)/synth/$(TILE).v

$(TILE_STAMPS)/synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/tile/platform.tcl tile-always
	$(call tile_stamp,$(SYNTHESIS_VERSION))

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_STAMPS)/synth
	@mkdir -p $(@D) $(TILE_LOGS)
	rm -f $@
	$(call synthesize_tile,$(@D),$(TILE_RTL),$(TILE_LOGS)/synth.log)
	test -s $@

# Layout stages, each from the database of the one before
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-pdn: $(TILE_BUILD)/pdn.odb
tile-place: $(TILE_BUILD)/placed.odb

$(TILE_STAMPS)/floorplan: $(TILE_BUILD)/synth/$(TILE).v flow/tile/floorplan.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call tile_stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/scan: $(TILE_BUILD)/floorplan.odb flow/tile/scan_swap.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call tile_stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/pdn: $(TILE_BUILD)/scan.odb flow/tile/pdn.tcl $(TILE_SESSION) tile-always
	$(call tile_stamp,$(LAYOUT_VERSION))

$(TILE_STAMPS)/placed: $(TILE_BUILD)/pdn.odb flow/tile/place.tcl $(TILE_SESSION) $(TILE_SDC) tile-always
	$(call tile_stamp,$(LAYOUT_VERSION))

tile_script_floorplan := flow/tile/floorplan.tcl
tile_script_scan := flow/tile/scan_swap.tcl
tile_script_pdn := flow/tile/pdn.tcl
tile_script_placed := flow/tile/place.tcl

$(TILE_BUILD)/%.odb: $(TILE_STAMPS)/%
	@mkdir -p $(TILE_LOGS)
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) $(call lay_out,$(tile_script_$*),$(TILE_LOGS)/$*.log)
	test -s $@

# Picture of the placed tile, drawn by OpenROAD from the DEF, because the
# layout tool draws none and its database is not OpenROAD's
tile-picture: $(TILE_BUILD)/placed.png

$(TILE_STAMPS)/picture: $(TILE_BUILD)/placed.def flow/tile/picture.tcl flow/tile/platform.tcl tile-always
	$(call tile_stamp,$(shell openroad -version 2>&1))

$(TILE_BUILD)/placed.def: $(TILE_BUILD)/placed.odb

$(TILE_BUILD)/placed.png: $(TILE_STAMPS)/picture
	rm -f $@
	TILE_BUILD=$(TILE_BUILD) TILE_PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_LOGS)/picture.log 2>&1
	test -s $@
