# The 1.2 GHz speed grade (release 1.2): release 1.1's function, the engine
# ECO and the status register's change in its base layers, built again from
# RTL to GDS for a 0.833 ns core clock.
#
# The grade runs the same rules as the 1.1 GHz product in a second make, with
# its own build folders, sources, constraints, settings and configurations
# named on that make's command line, so that nothing the 1.1 rules read
# changes. Its sources are the metal change's patched copy (the engine ECO's
# patch and then the status register's), which the 1.1 rules write.

# Build folders and settings; a trial may name others
GRADE_1200_ENGINE_BUILD ?= $(BUILD)/bru_engine_1200
GRADE_1200_TILE_BUILD ?= $(BUILD)/bru_tile_1200
GRADE_1200_ENGINE_SETTINGS ?= grades/1200/engine.tcl
GRADE_1200_TILE_SETTINGS ?= grades/1200/tile.tcl
GRADE_1200_TILE_SIGNOFF ?= $(BUILD)/signoff/bru_tile_1200

# Standard cells: SLVT joins for setup repair alone, barred from everything
# else by DONT_USE and freed only inside repair by the grade's settings
GRADE_1200_VTS := RVT LVT SLVT
GRADE_1200_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

GRADE_1200_MAKE = $(MAKE) --no-print-directory \
	CELL_VTS="$(GRADE_1200_VTS)" DONT_USE="$(GRADE_1200_DONT_USE)" \
	ENGINE_BUILD=$(GRADE_1200_ENGINE_BUILD) TILE_BUILD=$(GRADE_1200_TILE_BUILD) \
	ENGINE_VIEW_DIR=$(GRADE_1200_ENGINE_BUILD)/views \
	ENGINE_RTL="$(addprefix $(METAL_SRC)/,$(RELEASED_ENGINE_RTL))" TILE_RTL="$(METAL_TILE_RTL)" \
	CHECKS_SRC=$(METAL_SRC)/ \
	ENGINE_SDC=constraints/bru_engine_1200.sdc ENGINE_SHIFT_SDC=constraints/bru_engine_1200_shift.sdc \
	ENGINE_FLOW_SDC=constraints/bru_engine_1200_flow.sdc \
	TILE_SDC=constraints/bru_tile_1200.sdc TILE_SHIFT_SDC=constraints/bru_tile_1200_shift.sdc \
	TILE_FLOW_SDC=constraints/bru_tile_1200_flow.sdc \
	ENGINE_GRADE_SETTINGS=$(GRADE_1200_ENGINE_SETTINGS) TILE_GRADE_SETTINGS=$(GRADE_1200_TILE_SETTINGS) \
	ENGINE_CONFIG=signoff/bru_engine_1200.toml TILE_CONFIG=signoff/bru_tile_1200.toml \
	TILE_INTERFACE=$(METAL_SRC)/doc/interface.rst TILE_PINS_FROM=$(METAL_TILE_BUILD)/6_final/bru_tile.def \
	CHECKS_BUILD=$(BUILD)/checks_1200 \
	PORT_REGISTERS_TILE_OUT=$(GRADE_1200_TILE_SIGNOFF) PORT_REGISTERS_ENGINE_VIEWS=$(GRADE_1200_ENGINE_BUILD)/views \
	POWER_DESIGN=designs/bru_engine_1200.json POWER_PERIOD_NS=0.833 POWER_TB=$(ECO_SRC)/tb/bru_engine_tb.sv \
	CHECKS_RAM_MW="fakeram7_256x256=2.182 fakeram7_256x32=1.091 fakeram_256x128=1.091 fakeregfile_128x64=1.091"

.PHONY: grade-src-1200 signoff-1200 checks-1200 function-1200 handoff-1200

# The patched sources, by the 1.1 rules
grade-src-1200:
	$(MAKE) --no-print-directory eco-src-engine eco-src-metal

# Any rule of the 1.1 flow on the grade: make place-engine-1200,
# route-tile-1200, signoff-engine-1200, flat-timing-1200 and so on
%-1200: grade-src-1200
	$(GRADE_1200_MAKE) $*

# Sign-off's checks of the grade's RTL and bench, which need no layout
function-1200: grade-src-1200
	signoff run signoff/bru_engine_1200.toml --only lock,design,bench --out $(BUILD)/signoff/bru_engine_1200.function
	signoff run signoff/bru_tile_1200.toml --only lock,design,bench --out $(BUILD)/signoff/bru_tile_1200.function

# The project's own checks on the grade
GRADE_1200_CHECKS := checks check-floorplan-engine check-spares-engine check-floorplan-tile \
	check-ram-power-engine check-ram-power-tile flat-timing scan-links port-registers

checks-1200: grade-src-1200
	$(GRADE_1200_MAKE) $(GRADE_1200_CHECKS)

# Both levels from RTL to GDS, each signed off in full (the tile's run needs
# its engine's), the project's own checks on them, and the engine's DEF and
# GDS files against release 1.2's checksums. The tile's frozen comparison reads
# the 1.1 metal change's final layout.
signoff-1200: grade-src-1200
	$(MAKE) --no-print-directory $(METAL_TILE_BUILD)/6_final/bru_tile.odb
	$(GRADE_1200_MAKE) signoff-engine
	$(GRADE_1200_MAKE) signoff-tile
	$(GRADE_1200_MAKE) $(GRADE_1200_CHECKS)
	$(MAKE) --no-print-directory check-engine-sums-1.2

# Hand-off folders of both levels, build/handoff/bru_engine_1200 and
# build/handoff/bru_tile_1200, the tile's with the grade's flat reports
handoff-1200: grade-src-1200
	$(GRADE_1200_MAKE) handoff-grade

# Picture of the grade's routed tile, which the README shows
.PHONY: picture-1200 grade-picture
grade-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(TILE_BUILD)/6_final/bru_tile.def PICTURE_OUT=doc/images/bru_tile_1200_routed.png PICTURE_RESOLUTION=0.75 \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/6_final/picture.log)

picture-1200: grade-src-1200
	$(GRADE_1200_MAKE) grade-picture
