# ahvaz_sdm: the top places the tile by its abstract and times it by its
# Liberty views, which the tile's views step writes from its final layout

BUILD ?= build
TOP_BUILD := $(BUILD)/ahvaz_sdm
TILE_VIEWS := $(BUILD)/corr_tile/corr_tile.lef $(BUILD)/corr_tile/corr_tile_SS.lib $(BUILD)/corr_tile/corr_tile_FF.lib

$(TILE_VIEWS): $(BUILD)/corr_tile/views.sha256 ;

# The top's views are for chip integration, at its own corners. Its SRAMs
# and tiles have no view set for a typical session of the top.
VIEW_CORNERS_ahvaz_sdm := FF SS

# A new tile abstract redoes the top from synthesis on, since the tile's
# outline and pins set the floorplan and its view the synthesized timing.
# Its hashes go into the synthesis stamp: a later stage's stamp hashes only
# the stamp before it, so new views that redid the floorplan alone had left
# the top routed to the old pins.
synth_inputs_ahvaz_sdm := $(BUILD)/corr_tile/views.sha256
$(TOP_BUILD)/synth.stamp: $(BUILD)/corr_tile/views.sha256
$(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.odb: $(TILE_VIEWS)

# The top's chains run through the tiles' and are balanced on their lengths,
# so a new list of them redoes the top's stitching.
global_place_inputs_ahvaz_sdm := $(BUILD)/corr_tile/scan_chains.txt
$(TOP_BUILD)/global_place.stamp: $(global_place_inputs_ahvaz_sdm)

# pictures of the floorplan and the placement, with the macros
$(TOP_BUILD)/%_cells.png: $(TOP_BUILD)/%.odb flow/ahvaz_sdm/picture.tcl
	@echo "picture: ahvaz_sdm $* > $(TOP_BUILD)/$*_picture.log"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE=$(TOP_BUILD)/$* \
	    $(OPENROAD) -no_init -no_splash -gui flow/ahvaz_sdm/picture.tcl > $(TOP_BUILD)/$*_picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/$*_picture.log; false; }

.PHONY: pictures-ahvaz_sdm
pictures-ahvaz_sdm: $(TOP_BUILD)/floorplan_cells.png $(TOP_BUILD)/place_cells.png
