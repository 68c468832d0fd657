# Balanced scan chains in the 1.1 GHz tile (release 1.4): release 1.1's
# function after the metal change and release 1.1's ECO'd engine, with the
# tile built again from RTL to GDS and each engine chain followed by a segment
# of the top's flops.
#
# The build runs the tile rules in a second make with its own build folder,
# settings and configuration named on that make's command line, the metal
# change's patched sources and release 1.1's constraints. The engine macro,
# its views, GDS and sign-off are those that make signoff builds.

SCAN_TILE_BUILD ?= $(BUILD)/bru_tile_scan
SCAN_TILE_SETTINGS ?= balanced_scan/tile.tcl
SCAN_TILE_SIGNOFF ?= $(BUILD)/signoff/bru_tile_scan
SCAN_ENGINE_NETLIST := $(ECO_ENGINE_BUILD)/6_final/bru_engine.v

# The floorplan check traces every chain of the final netlist through the
# engines and holds the 19 core clock chains within two flops
SCAN_FLOORPLAN_CHAINS = --netlist $(SCAN_TILE_BUILD)/6_final/bru_tile.v --engine-netlist $(SCAN_ENGINE_NETLIST) \
	--balanced-chains 0-18

SCAN_MAKE = $(MAKE) --no-print-directory \
	TILE_BUILD=$(SCAN_TILE_BUILD) TILE_RTL="$(METAL_TILE_RTL)" \
	ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) TILE_BOX_LIBS=$(ECO_ENGINE_VIEW_DIR)/bru_engine_ss.lib ENGINE_GDS=$(ECO_ENGINE_GDS) \
	CHECKS_SRC=$(METAL_SRC)/ \
	CHECKS_ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) CHECKS_ENGINE_LAYOUT_NETLIST=$(SCAN_ENGINE_NETLIST) \
	TILE_GRADE_SETTINGS=$(SCAN_TILE_SETTINGS) \
	ENGINE_CONFIG=signoff/bru_engine_eco.toml TILE_CONFIG=signoff/bru_tile_scan.toml \
	TILE_INTERFACE=$(METAL_SRC)/doc/interface.rst TILE_PINS_FROM=$(METAL_TILE_BUILD)/6_final/bru_tile.def \
	CHECKS_BUILD=$(BUILD)/checks_scan \
	PORT_REGISTERS_TILE_OUT=$(SCAN_TILE_SIGNOFF) PORT_REGISTERS_ENGINE_VIEWS=$(ECO_ENGINE_VIEW_DIR) \
	POWER_DESIGN=designs/bru_engine_eco.json POWER_TB=$(ECO_SRC)/tb/bru_engine_tb.sv \
	TILE_FLOORPLAN_CHAINS="$(SCAN_FLOORPLAN_CHAINS)"

.PHONY: scan-src signoff-scan checks-scan function-scan handoff-scan picture-scan scan-chain-map scan-handoff scan-picture

# Both patched copies, the ECO'd engine's layout and views, and the metal
# change's final layout, whose pins this build copies
scan-src:
	$(MAKE) --no-print-directory eco-src-engine eco-src-metal

# Any rule of the 1.1 tile flow on this build: make place-tile-scan,
# route-tile-scan, flat-timing-scan and so on
%-scan: scan-src
	$(SCAN_MAKE) $*

# Sign-off's checks of the build's RTL and bench, which need no layout
function-scan: scan-src
	signoff run signoff/bru_tile_scan.toml --only lock,design,bench --out $(BUILD)/signoff/bru_tile_scan.function

# The chain map: each chain's path through an engine and its length, traced
# on the final netlists
SCAN_CHAIN_MAP = $(CHECKS_BUILD)/scan/tile/chain_map.txt

scan-chain-map:
	@mkdir -p $(dir $(SCAN_CHAIN_MAP))
	python3 scripts/scan_chains.py --netlist $(TILE_BUILD)/6_final/bru_tile.v --top bru_tile --chains 20 \
	  --block $(SCAN_ENGINE_NETLIST) bru_engine --block-chains 4 --table $(dir $(SCAN_CHAIN_MAP))chain_map.hex \
	  | tee $(SCAN_CHAIN_MAP)

# The project's own checks on this build, with the engine's floorplan and
# spare cells as make signoff builds them
SCAN_CHECKS := checks check-spares-engine-eco check-floorplan-tile check-ram-power-engine check-ram-power-tile \
	flat-timing scan-links port-registers scan-chain-map

checks-scan: scan-src
	$(SCAN_MAKE) $(SCAN_CHECKS)

# The tile from RTL to GDS,
# then signed off in full, the project's own checks and the power split
# against release 1.1's metal-change tile. The engine's sign-off and release
# 1.1's tile sign-off come from make signoff.
signoff-scan: scan-src $(BUILD)/signoff/bru_engine_eco/report.json $(BUILD)/signoff/bru_tile_metal_eco/report.json
	$(MAKE) --no-print-directory eco-engine $(METAL_TILE_BUILD)/6_final/bru_tile.odb
	$(SCAN_MAKE) gds-tile
	$(SCAN_MAKE) signoff-tile
	$(SCAN_MAKE) $(SCAN_CHECKS)
	$(MAKE) --no-print-directory power-split-1.1
	$(SCAN_MAKE) power-split-tile

# Hand-off folder build/handoff/bru_tile_scan: the metal-change tile's set
# for this build, with its flat and scan-link reports and the chain map
scan-handoff: $(TILE_HANDOFF) $(TILE_INTERFACE) $(FLAT_HANDOFF) $(SCAN_CHAIN_MAP)
	$(call handoff_folder,$(HANDOFF)/$(TILE_NAME),$^)
	$(call handoff_sums,$(HANDOFF)/$(TILE_NAME))

handoff-scan: scan-src
	$(SCAN_MAKE) scan-handoff

# Picture of the build's routed tile
scan-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(TILE_BUILD)/6_final/bru_tile.def PICTURE_OUT=doc/images/bru_tile_scan_routed.png PICTURE_RESOLUTION=0.75 \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/6_final/picture.log)

picture-scan: scan-src
	$(SCAN_MAKE) scan-picture
