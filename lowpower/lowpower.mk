# Low-power build at 1.1 GHz (release 1.3): release 1.1's function, the engine
# ECO and the status register's change in its base layers, built again from
# RTL to GDS at 0.909 ns with its power recovered.
#
# The build runs the 1.1 rules in a second make with its own build folders,
# sources, settings and configurations named on that make's command line, and
# release 1.1's constraints. Its tile sources are the metal change's patched
# copy with this folder's patches applied on top, in a copy of their own that
# no 1.1 or 1.2 rule reads.

# Build folders and settings; a trial may name others
LP_BUILD := $(BUILD)/lowpower
LP_SRC := $(LP_BUILD)/src
LP_ENGINE_BUILD ?= $(BUILD)/bru_engine_lp
LP_TILE_BUILD ?= $(BUILD)/bru_tile_lp
LP_ENGINE_SETTINGS ?= lowpower/engine.tcl
LP_TILE_SETTINGS ?= lowpower/tile.tcl
LP_TILE_SIGNOFF ?= $(BUILD)/signoff/bru_tile_lp
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_TILE_RTL := $(addprefix $(LP_SRC)/,$(RELEASED_TILE_RTL))

LP_MAKE = $(MAKE) --no-print-directory \
	ENGINE_BUILD=$(LP_ENGINE_BUILD) TILE_BUILD=$(LP_TILE_BUILD) \
	ENGINE_VIEW_DIR=$(LP_ENGINE_BUILD)/views \
	ENGINE_RTL="$(addprefix $(METAL_SRC)/,$(RELEASED_ENGINE_RTL))" TILE_RTL="$(LP_TILE_RTL)" \
	CHECKS_SRC=$(LP_SRC)/ \
	ENGINE_GRADE_SETTINGS=$(LP_ENGINE_SETTINGS) TILE_GRADE_SETTINGS=$(LP_TILE_SETTINGS) \
	ENGINE_CONFIG=signoff/bru_engine_lp.toml TILE_CONFIG=signoff/bru_tile_lp.toml \
	TILE_INTERFACE=$(LP_SRC)/doc/interface.rst TILE_PINS_FROM=$(METAL_TILE_BUILD)/6_final/bru_tile.def \
	CHECKS_BUILD=$(BUILD)/checks_lp \
	PORT_REGISTERS_TILE_OUT=$(LP_TILE_SIGNOFF) PORT_REGISTERS_ENGINE_VIEWS=$(LP_ENGINE_BUILD)/views \
	ENGINE_STAGE_INPUTS=$(LP_ENGINE_VCD) TILE_STAGE_INPUTS=$(LP_TILE_VCD) \
	POWER_DESIGN=designs/bru_engine_lp.json POWER_PERIOD_NS=0.909 POWER_TB=$(ECO_SRC)/tb/bru_engine_tb.sv

.PHONY: lp-src signoff-lp checks-lp function-lp handoff-lp picture-lp

# The engine's ports in the power workload, by which placement and repair
# price power. The router plays at most 2,048 cycles, so the dump covers one
# window of the workload run: the second half of the first step's
# pointwise-sum phase and its inverse transform (cycles 5,782 to 7,829),
# about three quarters butterflies, as in the whole run.
LP_ENGINE_VCD := $(LP_BUILD)/engine_ports.vcd
export LP_ENGINE_VCD
LP_ENGINE_VCD_FILES = $(addprefix $(METAL_SRC)/,$(RELEASED_ENGINE_RTL)) $(RTL_MACRO_MODELS) $(ECO_SRC)/tb/bru_engine_tb.sv lowpower/engine_port_activity.sv

$(LP_BUILD)/stamps/engine_vcd: FORCE $(ECO_SRC)/patched lowpower/engine_port_activity.sv | $(BUILD)
	$(call content_stamp,$(LP_ENGINE_VCD_FILES),$(SIM_VERSION))

$(LP_ENGINE_VCD): $(LP_BUILD)/stamps/engine_vcd
	$(call port_activity,$(LP_BUILD)/engine_ports.log,$(LP_ENGINE_VCD_FILES),bru_engine_tb,bru_engine_port_activity,\
	  +test=workload +port_vcd=$@ +port_vcd_start_ns=5256 +port_vcd_length_ns=1862)
	@grep -qx "BENCH PASS" $(LP_BUILD)/engine_ports.log || { tail -20 $(LP_BUILD)/engine_ports.log; exit 1; }
	@echo "$@: engine ports over 2,048 cycles of the workload"

# The tile's ports in its power workload, over 2,048 cycles from 45 us, in
# the second of the six steps that follow the twiddle load (36.7 to 81.6 us)
LP_TILE_VCD := $(LP_BUILD)/tile_ports.vcd
export LP_TILE_VCD
LP_TILE_VCD_FILES = $(addprefix $(LP_SRC)/,$(RELEASED_ENGINE_RTL) $(sort $(wildcard rtl/tile/*.sv))) $(RTL_MACRO_MODELS) \
	$(addprefix $(METAL_SRC)/,$(sort $(wildcard tb/tile/*.sv)) tb/bru_tile_tb.sv) lowpower/tile_port_activity.sv

$(LP_BUILD)/stamps/tile_vcd: FORCE $(LP_SRC)/patched lowpower/tile_port_activity.sv | $(BUILD)
	$(call content_stamp,$(LP_TILE_VCD_FILES),$(SIM_VERSION))

$(LP_TILE_VCD): $(LP_BUILD)/stamps/tile_vcd
	$(call port_activity,$(LP_BUILD)/tile_ports.log,$(LP_TILE_VCD_FILES),bru_tile_tb,bru_tile_port_activity,\
	  +test=workload +port_vcd=$@ +port_vcd_start_ns=45000 +port_vcd_length_ns=1862)
	@grep -q "workload: all checks passed" $(LP_BUILD)/tile_ports.log || { tail -20 $(LP_BUILD)/tile_ports.log; exit 1; }
	@echo "$@: tile ports over 2,048 cycles of the workload"

# The build's own copy: the metal change's patched sources, then this
# folder's patches
$(LP_BUILD)/stamps/src: FORCE $(METAL_SRC)/patched $(LP_PATCHES) | $(BUILD)
	$(call content_stamp,$(METAL_TILE_RTL) $(filter-out FORCE %/patched,$^))

$(LP_SRC)/patched: $(LP_BUILD)/stamps/src
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	tar -C $(METAL_SRC) --exclude=patched --exclude=__pycache__ -cf - . | tar -xf - -C $(LP_SRC)
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	@echo "lp-src: $(words $(LP_PATCHES)) patches applied to $(LP_SRC)"
	@touch $@

lp-src:
	$(MAKE) --no-print-directory eco-src-engine $(LP_SRC)/patched

# Any rule of the 1.1 flow on this build: make place-engine-lp,
# route-tile-lp, signoff-engine-lp, flat-timing-lp and so on
%-lp: lp-src
	$(LP_MAKE) $*

# Sign-off's checks of the build's RTL and bench, which need no layout
function-lp: lp-src
	signoff run signoff/bru_engine_lp.toml --only lock,design,bench --out $(BUILD)/signoff/bru_engine_lp.function
	signoff run signoff/bru_tile_lp.toml --only lock,design,bench --out $(BUILD)/signoff/bru_tile_lp.function

# The project's own checks on this build
LP_CHECKS := checks check-floorplan-engine check-spares-engine check-floorplan-tile \
	check-ram-power-engine check-ram-power-tile flat-timing scan-links port-registers

checks-lp: lp-src
	$(LP_MAKE) $(LP_CHECKS)

# Both levels from RTL to GDS, the engine's DEF and GDS files against release
# 1.3's checksums, each level signed off in full (the tile's run needs its
# engine's), the project's own checks, and the power split of both against
# release 1.1's. The tile's frozen comparison reads the 1.1 metal change's
# final layout. The checksums are compared ahead of the sign-offs because
# the tile's sign-off fails on its listed mutant miss and stops the rest.
signoff-lp: lp-src
	$(MAKE) --no-print-directory $(METAL_TILE_BUILD)/6_final/bru_tile.odb
	$(LP_MAKE) gds-engine gds-tile
	$(MAKE) --no-print-directory check-engine-sums-1.3
	$(LP_MAKE) signoff-engine
	$(LP_MAKE) signoff-tile
	$(LP_MAKE) $(LP_CHECKS)
	$(MAKE) --no-print-directory power-split-1.1
	$(LP_MAKE) power-split-engine power-split-tile

# Hand-off folders of both levels, build/handoff/bru_engine_lp and
# build/handoff/bru_tile_lp, the tile's with this build's flat reports
handoff-lp: lp-src
	$(LP_MAKE) handoff-grade

# Picture of the build's routed tile
.PHONY: lp-picture
lp-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(TILE_BUILD)/6_final/bru_tile.def PICTURE_OUT=doc/images/bru_tile_lp_routed.png PICTURE_RESOLUTION=0.75 \
	  $(call picture,flow/tile/picture.tcl,$(TILE_BUILD)/6_final/picture.log)

picture-lp: lp-src
	$(LP_MAKE) lp-picture
