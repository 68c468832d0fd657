# Tile flow, included by the top Makefile

# A speed grade's own tile settings, which flow/tile/settings.tcl reads last
# (make TILE_GRADE_SETTINGS=FILE); none for the 1.1 GHz product
TILE_GRADE_SETTINGS ?=
TILE_SETTINGS := flow/tile/settings.tcl $(TILE_GRADE_SETTINGS)

# A layout whose pins a grade's tile copies (make TILE_PINS_FROM=DEF); none
# for the 1.1 GHz product
TILE_PINS_FROM ?=

# A layout in whose order along each edge a build's tile places its pins
# afresh (make TILE_PIN_ORDER_FROM=DEF); none for the 1.1 GHz product
TILE_PIN_ORDER_FROM ?=

TILE_FLOW := $(TILE_SETTINGS) $(addprefix flow/tile/,floorplan.tcl pins.tcl pins_release_1.1.def pdn.tcl place.tcl scan_stitch.tcl) \
	flow/tile/registers_beside_pins.tcl flow/engine/scan_swap.tcl flow/spare_cells.tcl
TILE_CTS_FLOW := $(TILE_SETTINGS) flow/tile/cts.tcl
TILE_ROUTE_FLOW := $(TILE_SETTINGS) flow/tile/route.tcl flow/tile/route_repair.tcl flow/tile/key_trim.tcl flow/tile/recover.tcl \
	flow/power_recovery.tcl flow/tile/port_buffers.tcl
TILE_FINISH_FLOW := $(TILE_SETTINGS) flow/tile/finish.tcl

# The engine's abstract and timing views; another folder with the same files
# can stand in for them (make ENGINE_VIEW_DIR=...)
ENGINE_VIEW_DIR ?= $(ENGINE_BUILD)/views
TILE_ENGINE_VIEWS := $(ENGINE_VIEW_DIR)/bru_engine.lef $(foreach corner,ss tt ff,$(ENGINE_VIEW_DIR)/bru_engine_$(corner).lib)
TILE_ENGINE_FIGURES := $(foreach corner,ss ff,$(ENGINE_VIEW_DIR)/bru_engine_$(corner).figures)

# Abstracts of the tile's RAMs for the GDS, which stay empty cells
TILE_RAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

export TILE_BUILD TILE_FLOW_SDC ENGINE_VIEW_DIR PNR_CROSSTALK_OFF TILE_GRADE_SETTINGS TILE_PINS_FROM TILE_PIN_ORDER_FROM

.PHONY: floorplan-tile place-tile cts-tile route-tile finish-tile gds-tile signoff-tile \
	picture-tile early-tile clean-tile views-tile

# Tile floorplan, pins, power grid and scan swap
$(TILE_BUILD)/stamps/floorplan: FORCE $(TILE_BUILD)/1_synth/bru_tile.v $(TILE_FLOW) $(TILE_FLOW_SDC) $(TILE_STAGE_INPUTS) \
		$(TILE_RAM_LIBS) $(TILE_ENGINE_VIEWS) $(TILE_PINS_FROM) $(TILE_PIN_ORDER_FROM)
	$(call content_stamp,$^,$(DONT_USE) $(THREADS) $(ENGINE_VIEW_DIR))

$(TILE_BUILD)/2_floorplan/bru_tile.odb: $(TILE_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/floorplan.tcl,$(@D)/floorplan.log)
	$(call flow_log_check,$(@D)/floorplan.log)
	@grep -E "^(floorplan|pins|scan_swap)\.tcl:" $(@D)/floorplan.log

floorplan-tile: $(TILE_BUILD)/2_floorplan/bru_tile.odb

# Tile placement, scan stitch and repair
$(TILE_BUILD)/stamps/place: FORCE $(TILE_BUILD)/2_floorplan/bru_tile.odb $(TILE_FLOW) $(TILE_FLOW_SDC) $(TILE_STAGE_INPUTS)
	$(call content_stamp,$^,$(DONT_USE) $(THREADS))

$(TILE_BUILD)/3_place/bru_tile.odb: $(TILE_BUILD)/stamps/place
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/place.tcl,$(@D)/place.log)
	$(call flow_log_check,$(@D)/place.log)
	@grep -E "^scan_stitch\.tcl:" $(@D)/place.log
	@cat $(@D)/place.figures

place-tile: $(TILE_BUILD)/3_place/bru_tile.odb

# Tile clock trees, the engines' clock trunk and repair
$(TILE_BUILD)/stamps/cts: FORCE $(TILE_BUILD)/3_place/bru_tile.odb $(TILE_CTS_FLOW) $(TILE_FLOW_SDC) $(TILE_STAGE_INPUTS) \
		$(TILE_ENGINE_VIEWS) $(TILE_ENGINE_FIGURES)
	$(call content_stamp,$(TILE_BUILD)/3_place/bru_tile.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(PNR_VERSION) $(ENGINE_VIEW_DIR))

$(TILE_BUILD)/4_cts/bru_tile.odb: $(TILE_BUILD)/stamps/cts
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/cts.tcl,$(@D)/cts.log)
	$(call flow_log_check,$(@D)/cts.log)
	@grep -E "^cts\.tcl:" $(@D)/cts.log
	@cat $(@D)/cts.figures

cts-tile: $(TILE_BUILD)/4_cts/bru_tile.odb

# Tile global and detailed routing, fill and repair on the global routes
$(TILE_BUILD)/stamps/route: FORCE $(TILE_BUILD)/4_cts/bru_tile.odb $(TILE_ROUTE_FLOW) $(TILE_FLOW_SDC) $(TILE_STAGE_INPUTS)
	$(call content_stamp,$(TILE_BUILD)/4_cts/bru_tile.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(ROUTE_THREADS) $(PNR_VERSION))

$(TILE_BUILD)/5_route/bru_tile.odb: $(TILE_BUILD)/stamps/route
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/route.tcl,$(@D)/route.log)
	$(call flow_log_check,$(@D)/route.log)
	@grep -E "^route\.tcl:" $(@D)/route.log
	$(call place_and_route,flow/tile/route_repair.tcl,$(@D)/route_repair.log)
	$(call flow_log_check,$(@D)/route_repair.log)
	@grep -E "^route_repair\.tcl:" $(@D)/route_repair.log
	$(call place_and_route,flow/tile/key_trim.tcl,$(@D)/key_trim.log)
	$(call flow_log_check,$(@D)/key_trim.log)
	@grep -E "^key_trim\.tcl:" $(@D)/key_trim.log
	$(call place_and_route,flow/tile/recover.tcl,$(@D)/recover.log)
	$(call flow_log_check,$(@D)/recover.log)
	@grep -E "^recover\.tcl:" $(@D)/recover.log
	$(call place_and_route,flow/tile/port_buffers.tcl,$(@D)/port_buffers.log)
	$(call flow_log_check,$(@D)/port_buffers.log)
	@grep -E "^port_buffers\.tcl:" $(@D)/port_buffers.log
	@cat $(@D)/global.figures $(@D)/route.figures

route-tile: $(TILE_BUILD)/5_route/bru_tile.odb

# Tile final database, DEF, netlist, parasitics and constraints
$(TILE_BUILD)/stamps/finish: FORCE $(TILE_BUILD)/5_route/bru_tile.odb $(TILE_FINISH_FLOW) $(TILE_FLOW_SDC)
	$(call content_stamp,$(TILE_BUILD)/5_route/bru_tile.def $(filter-out %.odb,$^),$(THREADS) $(PNR_VERSION))

$(TILE_BUILD)/6_final/bru_tile.odb: $(TILE_BUILD)/stamps/finish
	@mkdir -p $(@D)
	$(call place_and_route,flow/tile/finish.tcl,$(@D)/finish.log)
	$(call flow_log_check,$(@D)/finish.log)
	@cat $(@D)/final.figures

finish-tile: $(TILE_BUILD)/6_final/bru_tile.odb

# Tile GDS: the final DEF streamed with the kit's cell layouts, the engine
# left empty, and then the engine's own GDS put into its cell
ENGINE_GDS ?= $(ENGINE_BUILD)/6_final/bru_engine.gds

$(TILE_BUILD)/stamps/gds: FORCE $(TILE_BUILD)/6_final/bru_tile.odb scripts/merge_gds.py scripts/merge_block_gds.py \
		$(KLAYOUT_TECH) $(CELL_GDS) $(ENGINE_GDS)
	$(call content_stamp,$(TILE_BUILD)/6_final/bru_tile.def $(filter-out %.odb,$^))

$(TILE_BUILD)/6_final/bru_tile.gds: $(TILE_BUILD)/stamps/gds
	python3 scripts/merge_gds.py --def $(TILE_BUILD)/6_final/bru_tile.def --top bru_tile \
	  --technology $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_RAM_LEFS) $(abspath $(ENGINE_VIEW_DIR)/bru_engine.lef) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*|bru_engine' --out $(TILE_BUILD)/6_final/bru_tile_cells.gds
	python3 scripts/merge_block_gds.py --gds $(TILE_BUILD)/6_final/bru_tile_cells.gds --top bru_tile \
	  --block bru_engine=$(ENGINE_GDS) --allow-empty 'fake.*' --out $@

gds-tile: $(TILE_BUILD)/6_final/bru_tile.gds

# Sign-off of the routed tile, every check; it needs the engine's own whole
# run on the same engine GDS, and a whole run takes a while
# The tile's sign-off configuration; a speed grade names its own
TILE_CONFIG ?= signoff/bru_tile.toml
TILE_SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(TILE_CONFIG)))

signoff-tile: $(TILE_BUILD)/6_final/bru_tile.gds $(TILE_BUILD)/1_synth/bru_tile.v $(RAM_LIBS)
	signoff run $(TILE_CONFIG) -D engine_views=$(ENGINE_VIEW_DIR) -D tile_build=$(TILE_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Tile timing views and abstract for the accelerator around it, one session a
# corner, from the flow's constraints without their drivers (a command that
# runs on over several lines goes whole)
TILE_VIEWS := $(TILE_BUILD)/views/bru_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/bru_tile_$(word 1,$(subst :, ,$(corner))).lib)

$(TILE_BUILD)/stamps/views: FORCE $(TILE_BUILD)/6_final/bru_tile.odb $(TILE_FLOW_SDC) flow/tile/views.tcl $(TILE_SETTINGS) \
		$(TILE_ENGINE_VIEWS)
	$(call content_stamp,$(TILE_BUILD)/6_final/bru_tile.def $(TILE_BUILD)/6_final/bru_tile.spef $(filter-out %.odb,$^),$(PNR_VERSION))

$(TILE_VIEWS) &: $(TILE_BUILD)/stamps/views
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/{:a;/\\$$/{N;ba};d}' $(TILE_FLOW_SDC) > $(@D)/bru_tile_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) VIEW_CELL_LIBS="$(call cell_libs,$(word 2,$(subst :, ,$(corner))))" \
	  $(call place_and_route,flow/tile/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log);)
	@grep -h "^views\.tcl:" $(@D)/views_*.log

views-tile: $(TILE_VIEWS)

# Layout picture of the placed tile
$(TILE_BUILD)/3_place/bru_tile.png: $(TILE_BUILD)/3_place/bru_tile.odb flow/tile/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/3_place/bru_tile.def PICTURE_OUT=$@ \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/3_place/picture.log)

picture-tile: $(TILE_BUILD)/3_place/bru_tile.png doc/images/bru_tile_routed.png

# Layout picture of the routed tile, which the README shows
doc/images/bru_tile_routed.png: $(TILE_BUILD)/6_final/bru_tile.odb flow/tile/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TILE_BUILD)/6_final/bru_tile.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.75 \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/6_final/picture.log)

# Sign-off's early checks on the placed tile
early-tile: $(TILE_BUILD)/3_place/bru_tile.odb
	signoff run $(TILE_CONFIG) -D engine_views=$(ENGINE_VIEW_DIR) -D tile_build=$(TILE_BUILD) --early $(TILE_BUILD)/3_place/bru_tile.def \
	  --out $(TILE_SIGNOFF_OUT).early

clean-tile:
	rm -rf $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(TILE_BUILD)/$(stage)) \
	  $(foreach stage,floorplan place cts route finish gds,$(TILE_BUILD)/stamps/$(stage))
