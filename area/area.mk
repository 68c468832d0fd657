# Area build at 1.1 GHz (release 1.5): release 1.4's product, release 1.1's
# function after the metal change with its tile's scan chains balanced, built
# again from RTL to GDS in a 405 x 225 um tile around engines of at most
# 99.144 x 106.920 um.
#
# The build runs the 1.1 rules in a second make with its own build folders,
# settings and configurations named on that make's command line, the metal
# change's patched sources and release 1.1's constraints. The engine keeps
# the ports and pin order of release 1.1's engine after the ECO, and the tile
# those of release 1.4's tile.

AREA_ENGINE_BUILD ?= $(BUILD)/bru_engine_area
AREA_TILE_BUILD ?= $(BUILD)/bru_tile_area
AREA_ENGINE_SETTINGS ?= area/engine.tcl
AREA_TILE_SETTINGS ?= area/tile.tcl
AREA_TILE_SIGNOFF ?= $(BUILD)/signoff/bru_tile_area
AREA_ENGINE_PINS := $(ECO_ENGINE_BUILD)/6_final/bru_engine.def
AREA_TILE_PIN_ORDER := $(SCAN_TILE_BUILD)/6_final/bru_tile.def

# The engine's starting utilization, 63.8% on this build's floorplan,
# against the statement of work's 54%, which every released build keeps
AREA_ENGINE_UTILIZATION := 0.638

# The floorplan check traces every chain of the final netlist through the
# engines and holds the 19 core clock chains within two flops
AREA_FLOORPLAN_CHAINS = --netlist $(AREA_TILE_BUILD)/6_final/bru_tile.v \
	--engine-netlist $(AREA_ENGINE_BUILD)/6_final/bru_engine.v --balanced-chains 0-18

AREA_MAKE = $(MAKE) --no-print-directory \
	ENGINE_BUILD=$(AREA_ENGINE_BUILD) TILE_BUILD=$(AREA_TILE_BUILD) \
	ENGINE_VIEW_DIR=$(AREA_ENGINE_BUILD)/views \
	ENGINE_RTL="$(addprefix $(METAL_SRC)/,$(RELEASED_ENGINE_RTL))" TILE_RTL="$(METAL_TILE_RTL)" \
	CHECKS_SRC=$(METAL_SRC)/ \
	ENGINE_GRADE_SETTINGS=$(AREA_ENGINE_SETTINGS) TILE_GRADE_SETTINGS=$(AREA_TILE_SETTINGS) \
	ENGINE_CONFIG=signoff/bru_engine_area.toml TILE_CONFIG=signoff/bru_tile_area.toml \
	ENGINE_UTILIZATION=$(AREA_ENGINE_UTILIZATION) \
	ENGINE_PINS_FROM=$(AREA_ENGINE_PINS) TILE_PIN_ORDER_FROM=$(AREA_TILE_PIN_ORDER) \
	TILE_INTERFACE=$(METAL_SRC)/doc/interface.rst \
	CHECKS_BUILD=$(BUILD)/checks_area \
	PORT_REGISTERS_TILE_OUT=$(AREA_TILE_SIGNOFF) PORT_REGISTERS_ENGINE_VIEWS=$(AREA_ENGINE_BUILD)/views \
	POWER_DESIGN=designs/bru_engine_area.json POWER_TB=$(ECO_SRC)/tb/bru_engine_tb.sv \
	TILE_FLOORPLAN_CHAINS="$(AREA_FLOORPLAN_CHAINS)"

.PHONY: area-src area-layouts signoff-area checks-area function-area handoff-area picture-area \
	area-handoff area-picture area-chain-map

# The patched copies, the ECO'd engine's layout, whose pins the engine copies,
# and release 1.4's tile, in whose pin order the tile places its own
area-src:
	$(MAKE) --no-print-directory eco-src-engine eco-src-metal

area-layouts:
	$(MAKE) --no-print-directory eco-engine
	$(MAKE) --no-print-directory gds-tile-scan

# Any rule of the 1.1 flow on this build: make place-engine-area,
# route-tile-area, flat-timing-area and so on
%-area: area-src
	$(AREA_MAKE) $*

# Sign-off's checks of the build's RTL and bench, which need no layout
function-area: area-src
	signoff run signoff/bru_engine_area.toml --only lock,design,bench --out $(BUILD)/signoff/bru_engine_area.function
	signoff run signoff/bru_tile_area.toml --only lock,design,bench --out $(BUILD)/signoff/bru_tile_area.function

# The chain map: each chain's path through an engine and its length, traced
# on the final netlists
AREA_CHAIN_MAP = $(CHECKS_BUILD)/scan/tile/chain_map.txt

area-chain-map:
	@mkdir -p $(dir $(AREA_CHAIN_MAP))
	python3 scripts/scan_chains.py --netlist $(TILE_BUILD)/6_final/bru_tile.v --top bru_tile --chains 20 \
	  --block $(ENGINE_BUILD)/6_final/bru_engine.v bru_engine --block-chains 4 --table $(dir $(AREA_CHAIN_MAP))chain_map.hex \
	  | tee $(AREA_CHAIN_MAP)

# The project's own checks on this build
AREA_CHECKS := checks check-floorplan-engine check-spares-engine check-floorplan-tile \
	check-ram-power-engine check-ram-power-tile flat-timing scan-links port-registers area-chain-map

checks-area: area-src
	$(AREA_MAKE) $(AREA_CHECKS)

# Both levels from RTL to GDS, the engine's DEF and GDS files against release
# 1.5's checksums, each signed off in full (the tile's run needs
# its engine's), the project's own checks, and the power split of both
# against release 1.1's ECO'd engine and release 1.4's tile. The inputs are
# built first: release 1.1's ECO'd engine, whose pins the engine copies, and
# release 1.4's tile, in whose pin order the tile places its own. Their
# sign-off reports, which the power split reads, are needed only at the end,
# so the build can start once make signoff and release 1.4's tile layout are
# done.
signoff-area: area-src
	$(MAKE) --no-print-directory area-layouts
	$(AREA_MAKE) gds-engine gds-tile
	$(MAKE) --no-print-directory check-engine-sums-1.5
	$(AREA_MAKE) signoff-engine
	$(AREA_MAKE) signoff-tile
	$(AREA_MAKE) $(AREA_CHECKS)
	$(MAKE) --no-print-directory $(BUILD)/signoff/bru_engine_eco/report.json $(BUILD)/signoff/bru_tile_scan/report.json
	$(MAKE) --no-print-directory power-split-1.1 power-split-tile-scan
	$(AREA_MAKE) power-split-engine power-split-tile POWER_SPLIT_TILE_BEFORE=$(BUILD)/checks_scan/power_split/bru_tile_scan.tsv

# Hand-off folders build/handoff/bru_engine_area and build/handoff/bru_tile_area:
# the engine's set and release 1.4's tile set for this build, with its flat and
# scan-link reports and the chain map
area-handoff: $(ENGINE_HANDOFF) $(TILE_HANDOFF) $(TILE_INTERFACE) $(FLAT_HANDOFF) $(AREA_CHAIN_MAP)
	$(call handoff_folder,$(HANDOFF)/$(ENGINE_NAME),$(ENGINE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/$(ENGINE_NAME))
	$(call handoff_folder,$(HANDOFF)/$(TILE_NAME),$(TILE_HANDOFF) $(TILE_INTERFACE) $(FLAT_HANDOFF) $(AREA_CHAIN_MAP))
	$(call handoff_sums,$(HANDOFF)/$(TILE_NAME))

handoff-area: area-src
	$(AREA_MAKE) area-handoff

# Pictures of the build's routed engine and tile
area-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(ENGINE_BUILD)/6_final/bru_engine.def PICTURE_OUT=doc/images/bru_engine_area_routed.png \
	  $(call picture,flow/engine/picture.tcl,$(ENGINE_BUILD)/6_final/picture.log)
	PICTURE_DEF=$(TILE_BUILD)/6_final/bru_tile.def PICTURE_OUT=doc/images/bru_tile_area_routed.png PICTURE_RESOLUTION=0.75 \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/6_final/picture.log)

picture-area: area-src
	$(AREA_MAKE) area-picture
