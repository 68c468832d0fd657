# Tile floorplan and placement, included by the top Makefile

TILE_FLOW := $(wildcard flow/tile/*.tcl) flow/engine/scan_swap.tcl

# The engine's abstract and timing views; another folder with the same files
# can stand in for them (make ENGINE_VIEW_DIR=...)
ENGINE_VIEW_DIR ?= $(ENGINE_BUILD)/views
TILE_ENGINE_VIEWS := $(ENGINE_VIEW_DIR)/bru_engine.lef $(foreach corner,ss tt ff,$(ENGINE_VIEW_DIR)/bru_engine_$(corner).lib)

export TILE_BUILD TILE_FLOW_SDC ENGINE_VIEW_DIR

.PHONY: floorplan-tile place-tile picture-tile early-tile clean-tile

# Tile floorplan, pins, power grid and scan swap
$(TILE_BUILD)/stamps/floorplan: FORCE $(TILE_BUILD)/1_synth/bru_tile.v $(TILE_FLOW) $(TILE_FLOW_SDC) \
		$(TILE_RAM_LIBS) $(TILE_ENGINE_VIEWS)
	$(call content_stamp,$^,$(DONT_USE) $(THREADS) $(ENGINE_VIEW_DIR))

$(TILE_BUILD)/2_floorplan/bru_tile.odb: $(TILE_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/floorplan.tcl,$(@D)/floorplan.log)
	$(call flow_log_check,$(@D)/floorplan.log)
	@grep -E "^(floorplan|pins|scan_swap)\.tcl:" $(@D)/floorplan.log

floorplan-tile: $(TILE_BUILD)/2_floorplan/bru_tile.odb

# Tile placement, scan stitch and repair
$(TILE_BUILD)/stamps/place: FORCE $(TILE_BUILD)/2_floorplan/bru_tile.odb $(TILE_FLOW) $(TILE_FLOW_SDC)
	$(call content_stamp,$^,$(DONT_USE) $(THREADS))

$(TILE_BUILD)/3_place/bru_tile.odb: $(TILE_BUILD)/stamps/place
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/place.tcl,$(@D)/place.log)
	$(call flow_log_check,$(@D)/place.log)
	@grep -E "^scan_stitch\.tcl:" $(@D)/place.log
	@cat $(@D)/place.figures

place-tile: $(TILE_BUILD)/3_place/bru_tile.odb

# Layout picture of the placed tile
$(TILE_BUILD)/3_place/bru_tile.png: $(TILE_BUILD)/3_place/bru_tile.odb flow/tile/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/3_place/bru_tile.def PICTURE_OUT=$@ \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/3_place/picture.log)

picture-tile: $(TILE_BUILD)/3_place/bru_tile.png

# Sign-off's early checks on the placed tile
early-tile: $(TILE_BUILD)/3_place/bru_tile.odb
	signoff run signoff/bru_tile.toml -D engine_views=$(ENGINE_VIEW_DIR) --early $(TILE_BUILD)/3_place/bru_tile.def

clean-tile:
	rm -rf $(TILE_BUILD)/2_floorplan $(TILE_BUILD)/3_place $(TILE_BUILD)/stamps/floorplan $(TILE_BUILD)/stamps/place
