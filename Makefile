# Quillback-BRU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Threshold voltages of the standard cells: RVT and LVT. A speed grade may
# add SLVT (make CELL_VTS="RVT LVT SLVT"), and then keeps it out of synthesis
# and every step but setup repair by its DONT_USE and flow settings.
CELL_VTS ?= RVT LVT
vt_short = $(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(1))))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(call vt_short,$(CELL_VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Standard cells of one corner
cell_libs = $(foreach vt,$(CELL_VTS),\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)

# Cells that neither synthesis nor repair may choose: scan flops (swapped in by
# the layout), flops without a scan twin, and the small drives that crowd the rows
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL*

# Build folder; a working checkout may make it a link to a cache folder by
# hand, while a fresh checkout gets a plain, empty folder
BUILD := build
ENGINE_BUILD := $(BUILD)/bru_engine
TILE_BUILD := $(BUILD)/bru_tile
RAM_LIB_DIR := $(BUILD)/rams

# RAM views without power tables
RAMS := fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram7_256x256
RAM_LIBS := $(foreach ram,$(RAMS),$(RAM_LIB_DIR)/$(ram).lib)
ENGINE_RAM_LIBS := $(RAM_LIB_DIR)/fakeregfile_128x64.lib $(RAM_LIB_DIR)/fakeram_256x128.lib
TILE_RAM_LIBS := $(RAM_LIB_DIR)/fakeram7_256x32.lib $(RAM_LIB_DIR)/fakeram7_256x256.lib

# RTL; the RAM and clock gate models in rtl/macros are never synthesized
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
RELEASED_ENGINE_RTL := rtl/bru_pkg.sv $(LIB_RTL) $(sort $(wildcard rtl/engine/*.sv))
RELEASED_TILE_RTL := rtl/bru_pkg.sv $(LIB_RTL) $(sort $(wildcard rtl/tile/*.sv))
# A second make for another build names its own sources here; the patched
# copies' rules keep to the released file lists above
ENGINE_RTL ?= $(RELEASED_ENGINE_RTL)
TILE_RTL ?= $(RELEASED_TILE_RTL)

# Constraints
ENGINE_SDC := constraints/bru_engine.sdc
ENGINE_SHIFT_SDC := constraints/bru_engine_shift.sdc
ENGINE_FLOW_SDC := constraints/bru_engine_flow.sdc
TILE_SDC := constraints/bru_tile.sdc
TILE_SHIFT_SDC := constraints/bru_tile_shift.sdc
TILE_FLOW_SDC := constraints/bru_tile_flow.sdc

# Files that a build's own settings read in every layout stage, such as a
# dump of the ports in a power test; none for the 1.1 GHz product
ENGINE_STAGE_INPUTS ?=
TILE_STAGE_INPUTS ?=

# A speed grade's own engine settings, which flow/engine/settings.tcl reads
# last (make ENGINE_GRADE_SETTINGS=FILE); none for the 1.1 GHz product
ENGINE_GRADE_SETTINGS ?=
ENGINE_SETTINGS := flow/engine/settings.tcl $(ENGINE_GRADE_SETTINGS)

# A layout whose pins a build's engine copies (make ENGINE_PINS_FROM=DEF);
# none for the 1.1 GHz product
ENGINE_PINS_FROM ?=

ENGINE_FLOORPLAN_FLOW := $(ENGINE_SETTINGS) $(addprefix flow/engine/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
ENGINE_PLACE_FLOW := $(ENGINE_SETTINGS) $(addprefix flow/engine/,place.tcl scan_stitch.tcl) flow/spare_cells.tcl
ENGINE_CTS_FLOW := $(ENGINE_SETTINGS) flow/engine/cts.tcl
ENGINE_ROUTE_FLOW := $(ENGINE_SETTINGS) flow/engine/route.tcl flow/engine/recover.tcl flow/power_recovery.tcl
ENGINE_FINISH_FLOW := $(ENGINE_SETTINGS) flow/engine/finish.tcl

# Layouts of the kit's cells and abstracts of the engine's RAMs for the GDS;
# the RAMs have no layout of their own and stay empty cells
CELL_GDS := $(foreach vt,$(call vt_short,$(CELL_VTS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_RAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

export PLATFORM_DIR RAM_LIB_DIR ENGINE_BUILD ENGINE_FLOW_SDC THREADS ROUTE_THREADS PNR_SKEW_OPTION PNR_FEW_CELLS PNR_POWER_TEST PNR_POWER_PRICE ENGINE_GRADE_SETTINGS ENGINE_PINS_FROM
export SLOW_CELL_LIBS FAST_CELL_LIBS TECH_LEF CELL_LEFS DONT_USE

.PHONY: all synth-engine floorplan-engine place-engine cts-engine route-engine finish-engine \
	gds-engine equivalence-engine views-engine signoff-engine \
	picture-engine check-floorplan-engine early-engine synth-tile ci-flow ci test clean-engine \
	function-engine function-tile early-tile-synth model-check ci-checks FORCE

all: place-engine

# Rewrite a stamp only when the content of its inputs or its settings change,
# so that a stage is redone for a changed input and never for a date alone.
# The new stamp is written under the shell's process number, so that two makes
# in one build folder don't race on it.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(filter-out FORCE,$(1)); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD):
	mkdir -p $(BUILD)

FORCE:

# RAM views
$(RAM_LIB_DIR)/stamp: FORCE scripts/strip_ram_power.py $(foreach ram,$(RAMS),$(LIB_DIR)/$(ram).lib) | $(BUILD)
	$(call content_stamp,$^)

$(RAM_LIBS) &: $(RAM_LIB_DIR)/stamp
	python3 scripts/strip_ram_power.py --out $(RAM_LIB_DIR) $(foreach ram,$(RAMS),$(LIB_DIR)/$(ram).lib)

# Engine synthesis
$(ENGINE_BUILD)/stamps/synth: FORCE $(ENGINE_RTL) $(ENGINE_FLOW_SDC) tools/synth.tcl tools/tools.mk $(ENGINE_RAM_LIBS) | $(BUILD)
	$(call content_stamp,$^,$(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(SYNTH_VERSION))

$(ENGINE_BUILD)/1_synth/bru_engine.v: $(ENGINE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,engine,$(@D),$(ENGINE_FLOW_SDC),$(ENGINE_RTL))
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

synth-engine: $(ENGINE_BUILD)/1_synth/bru_engine.v

# Engine floorplan, pins, power grid and scan swap
$(ENGINE_BUILD)/stamps/floorplan: FORCE $(ENGINE_BUILD)/1_synth/bru_engine.v $(ENGINE_FLOORPLAN_FLOW) $(ENGINE_FLOW_SDC) $(ENGINE_RAM_LIBS) $(ENGINE_STAGE_INPUTS) \
		$(ENGINE_PINS_FROM)
	$(call content_stamp,$^,$(DONT_USE) $(FAST_CELL_LIBS) $(THREADS) $(PNR_VERSION))

$(ENGINE_BUILD)/2_floorplan/bru_engine.odb: $(ENGINE_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(call place_and_route,flow/engine/floorplan.tcl,$(@D)/floorplan.log)
	$(call flow_log_check,$(@D)/floorplan.log)

floorplan-engine: $(ENGINE_BUILD)/2_floorplan/bru_engine.odb check-floorplan-engine

# Engine placement, scan stitch and repair
$(ENGINE_BUILD)/stamps/place: FORCE $(ENGINE_BUILD)/2_floorplan/bru_engine.odb $(ENGINE_PLACE_FLOW) $(ENGINE_FLOW_SDC) $(ENGINE_STAGE_INPUTS)
	$(call content_stamp,$(ENGINE_BUILD)/2_floorplan/bru_engine.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(PNR_VERSION))

$(ENGINE_BUILD)/3_place/bru_engine.odb: $(ENGINE_BUILD)/stamps/place
	@mkdir -p $(@D)
	$(call place_and_route,flow/engine/place.tcl,$(@D)/place.log)
	$(call flow_log_check,$(@D)/place.log)
	@cat $(@D)/place.figures

place-engine: $(ENGINE_BUILD)/3_place/bru_engine.odb
	python3 scripts/check_floorplan.py $(ENGINE_CHECK_SETTINGS) \
	  --def $(ENGINE_BUILD)/3_place/bru_engine.def --figures $(ENGINE_BUILD)/2_floorplan/floorplan.figures \
	  --utilization $(ENGINE_UTILIZATION) --chains $(ENGINE_BUILD)/3_place/bru_engine.v --spares placed

# Engine clock tree and its repair
$(ENGINE_BUILD)/stamps/cts: FORCE $(ENGINE_BUILD)/3_place/bru_engine.odb $(ENGINE_CTS_FLOW) $(ENGINE_FLOW_SDC) $(ENGINE_STAGE_INPUTS)
	$(call content_stamp,$(ENGINE_BUILD)/3_place/bru_engine.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(PNR_VERSION))

$(ENGINE_BUILD)/4_cts/bru_engine.odb: $(ENGINE_BUILD)/stamps/cts
	@mkdir -p $(@D)
	$(call place_and_route,flow/engine/cts.tcl,$(@D)/cts.log)
	$(call flow_log_check,$(@D)/cts.log)
	@grep -E "^cts\.tcl:" $(@D)/cts.log
	@cat $(@D)/cts.figures

cts-engine: $(ENGINE_BUILD)/4_cts/bru_engine.odb

# Engine global and detailed routing, fill and repair on the global routes
$(ENGINE_BUILD)/stamps/route: FORCE $(ENGINE_BUILD)/4_cts/bru_engine.odb $(ENGINE_ROUTE_FLOW) $(ENGINE_FLOW_SDC) $(ENGINE_STAGE_INPUTS)
	$(call content_stamp,$(ENGINE_BUILD)/4_cts/bru_engine.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(ROUTE_THREADS) $(PNR_VERSION))

$(ENGINE_BUILD)/5_route/bru_engine.odb: $(ENGINE_BUILD)/stamps/route
	@mkdir -p $(@D)
	$(call place_and_route,flow/engine/route.tcl,$(@D)/route.log)
	$(call flow_log_check,$(@D)/route.log)
	@grep -E "^route\.tcl:" $(@D)/route.log
	$(call place_and_route,flow/engine/recover.tcl,$(@D)/recover.log)
	$(call flow_log_check,$(@D)/recover.log)
	@grep -E "^recover\.tcl:" $(@D)/recover.log
	@cat $(@D)/global.figures $(@D)/route.figures

route-engine: $(ENGINE_BUILD)/5_route/bru_engine.odb

# Engine final database, DEF, netlist, parasitics and constraints
$(ENGINE_BUILD)/stamps/finish: FORCE $(ENGINE_BUILD)/5_route/bru_engine.odb $(ENGINE_FINISH_FLOW) $(ENGINE_FLOW_SDC)
	$(call content_stamp,$(ENGINE_BUILD)/5_route/bru_engine.def $(filter-out %.odb,$^),$(THREADS) $(PNR_VERSION))

$(ENGINE_BUILD)/6_final/bru_engine.odb: $(ENGINE_BUILD)/stamps/finish
	@mkdir -p $(@D)
	$(call place_and_route,flow/engine/finish.tcl,$(@D)/finish.log)
	$(call flow_log_check,$(@D)/finish.log)
	@cat $(@D)/final.figures

finish-engine: $(ENGINE_BUILD)/6_final/bru_engine.odb

# Engine GDS: the final DEF streamed with the kit's cell layouts
$(ENGINE_BUILD)/stamps/gds: FORCE $(ENGINE_BUILD)/6_final/bru_engine.odb scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS)
	$(call content_stamp,$(ENGINE_BUILD)/6_final/bru_engine.def $(filter-out %.odb,$^))

$(ENGINE_BUILD)/6_final/bru_engine.gds: $(ENGINE_BUILD)/stamps/gds
	python3 scripts/merge_gds.py --def $(ENGINE_BUILD)/6_final/bru_engine.def --top bru_engine \
	  --technology $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(ENGINE_RAM_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*' --out $@

gds-engine: $(ENGINE_BUILD)/6_final/bru_engine.gds

# Floorplan and scan targets, on the floorplan's DEF. The frozen outline was
# sized at 54% starting utilization, which later netlists must stay near; a
# build with an outline of its own names its own figure.
ENGINE_UTILIZATION ?= 0.54
ENGINE_CHECK_SETTINGS := $(foreach file,$(ENGINE_SETTINGS),--settings $(file))
check-floorplan-engine: $(ENGINE_BUILD)/2_floorplan/bru_engine.odb
	python3 scripts/check_floorplan.py $(ENGINE_CHECK_SETTINGS) \
	  --def $(ENGINE_BUILD)/2_floorplan/bru_engine.def --figures $(ENGINE_BUILD)/2_floorplan/floorplan.figures \
	  --utilization $(ENGINE_UTILIZATION)

# Floorplan and spare cells of the final engine, before and after the ECO,
# with the spare flops on the built clock tree
.PHONY: check-spares-engine check-spares-engine-eco

check-spares-engine:
	python3 scripts/check_floorplan.py $(ENGINE_CHECK_SETTINGS) \
	  --def $(ENGINE_BUILD)/6_final/bru_engine.def --spares final

check-spares-engine-eco:
	python3 scripts/check_floorplan.py $(ENGINE_CHECK_SETTINGS) \
	  --def $(ECO_ENGINE_BUILD)/6_final/bru_engine.def --spares final

# Equivalence of the placed netlist with the RTL
$(ENGINE_BUILD)/stamps/equivalence: FORCE $(ENGINE_BUILD)/3_place/bru_engine.odb $(ENGINE_RTL) $(EQUIVALENCE_FILES) tools/tools.mk
	$(call content_stamp,$(ENGINE_BUILD)/3_place/bru_engine.v $(filter-out %.odb,$^),$(SYNTH_VERSION) $(EQUIVALENCE_VERSION))

$(ENGINE_BUILD)/equivalence/pass: $(ENGINE_BUILD)/stamps/equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equivalence_reference,bru_engine,$(@D)/in/reference.v,$(ENGINE_RTL),scan_out,$(SLOW_CELL_LIBS) $(ENGINE_RAM_LIBS))
	$(call equivalence_job,$(@D),$(ENGINE_BUILD)/3_place/bru_engine.v,scan_out,$(ENGINE_BUILD)/1_synth/stages,$(SLOW_CELL_LIBS) $(ENGINE_RAM_LIBS))
	$(call equivalence_check,$(@D))
	@touch $@

equivalence-engine: $(ENGINE_BUILD)/equivalence/pass

# Timing views and abstract for the tile, one session a corner, from the flow's
# constraints without their drivers
VIEW_CORNERS := ss:SS tt:TT ff:FF
ENGINE_VIEWS := $(ENGINE_BUILD)/views/bru_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_BUILD)/views/bru_engine_$(word 1,$(subst :, ,$(corner))).lib)

$(ENGINE_BUILD)/stamps/views: FORCE $(ENGINE_BUILD)/6_final/bru_engine.odb $(ENGINE_FLOW_SDC) flow/engine/views.tcl $(ENGINE_SETTINGS)
	$(call content_stamp,$(ENGINE_BUILD)/6_final/bru_engine.def $(ENGINE_BUILD)/6_final/bru_engine.spef $(filter-out %.odb,$^),$(PNR_VERSION))

$(ENGINE_VIEWS) &: $(ENGINE_BUILD)/stamps/views
	@mkdir -p $(@D)
	grep -v set_driving_cell $(ENGINE_FLOW_SDC) > $(@D)/bru_engine_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) VIEW_CELL_LIBS="$(call cell_libs,$(word 2,$(subst :, ,$(corner))))" \
	  $(call place_and_route,flow/engine/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log);)
	@grep -h "^views\.tcl:" $(@D)/views_*.log

views-engine: $(ENGINE_VIEWS)

# Layout picture
$(ENGINE_BUILD)/stamps/picture: FORCE $(ENGINE_BUILD)/3_place/bru_engine.odb flow/engine/picture.tcl
	$(call content_stamp,$(ENGINE_BUILD)/3_place/bru_engine.def $(filter-out %.odb,$^))

doc/images/bru_engine_placed.png: $(ENGINE_BUILD)/stamps/picture
	@mkdir -p $(@D)
	PICTURE_DEF=$(ENGINE_BUILD)/3_place/bru_engine.def PICTURE_OUT=$@ \
	  $(call picture,flow/engine/picture.tcl,$(ENGINE_BUILD)/3_place/picture.log)

picture-engine: doc/images/bru_engine_placed.png

# Sign-off of the routed engine, every check; a whole run takes a while
SIGNOFF_JOBS ?= $(THREADS)
# give SIGNOFF_RECORD=--record on the run that renews runs/signoff.csv, and
# SIGNOFF_RELEASE=--release for the release bars, under which nothing may be open
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

# The engine's sign-off configuration; a speed grade names its own
ENGINE_CONFIG ?= signoff/bru_engine.toml
ENGINE_SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(ENGINE_CONFIG)))

signoff-engine: $(ENGINE_BUILD)/6_final/bru_engine.gds $(ENGINE_BUILD)/1_synth/bru_engine.v $(ENGINE_RAM_LIBS)
	signoff run $(ENGINE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Sign-off's early checks on the placed engine
early-engine: $(ENGINE_BUILD)/3_place/bru_engine.odb
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_BUILD)/3_place/bru_engine.def --out $(ENGINE_SIGNOFF_OUT).early

# Tile synthesis with each engine as a macro of its slow view, which the
# routed engine must give first, so that a clean checkout builds the same tile
TILE_BOX_LIBS ?= $(ENGINE_BUILD)/views/bru_engine_ss.lib

$(TILE_BUILD)/stamps/synth: FORCE $(TILE_RTL) $(TILE_FLOW_SDC) tools/synth.tcl tools/tools.mk $(TILE_RAM_LIBS) $(TILE_BOX_LIBS) | $(BUILD)
	$(call content_stamp,$^,$(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(SYNTH_VERSION))

$(TILE_BUILD)/1_synth/bru_tile.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,tile,$(@D),$(TILE_FLOW_SDC),$(TILE_RTL),$(TILE_BOX_LIBS))
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

# Early tile synthesis for CI, before any engine is routed: each engine a black
# box of its RTL ports, in a folder of its own
TILE_EARLY_BUILD := $(BUILD)/bru_tile_early
TILE_EARLY_RTL := $(TILE_RTL) rtl/engine/bru_engine.sv

$(TILE_EARLY_BUILD)/stamps/synth: FORCE $(TILE_EARLY_RTL) $(TILE_FLOW_SDC) tools/synth.tcl tools/tools.mk $(TILE_RAM_LIBS) | $(BUILD)
	$(call content_stamp,$^,$(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(SYNTH_VERSION))

$(TILE_EARLY_BUILD)/1_synth/bru_tile.v: $(TILE_EARLY_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,tile,$(@D),$(TILE_FLOW_SDC),$(TILE_EARLY_RTL),)
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

synth-tile: $(TILE_BUILD)/1_synth/bru_tile.v

# What CI runs: the engine through placement, its checks, and equivalence
ci-flow: place-engine check-floorplan-engine equivalence-engine

# Sign-off's checks of the RTL and its bench, coverage and the bench's mutants
function-engine:
	signoff run signoff/bru_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bru_engine.function

function-tile:
	signoff run signoff/bru_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bru_tile.function

# The tile's constraints on its early synthesized netlist
early-tile-synth: $(TILE_EARLY_BUILD)/1_synth/bru_tile.v
	signoff run signoff/bru_tile.toml --early $(TILE_EARLY_BUILD)/1_synth/bru_tile.v --out $(BUILD)/signoff/bru_tile.early_synth

# The project's own checks that need no tile layout, and their bad inputs
ci-checks: check-slvt-engine check-step-loop check-x-engine check-x-tile check-x-engine-netlist \
	check-scan-engine check-power-engine test-check-scripts test-step-loop test-x test-scan test-floorplan-tile \
	test-power-engine check-grade-bench test-grade-bench

# Everything of the above that a landing must pass; the own checks run in a
# second make, which finds the netlists that the flow has just written
ci: test model-check function-engine function-tile function-metal function-1200 function-lp function-scan function-area ci-flow early-engine early-tile-synth
	$(MAKE) ci-checks

# Reference model self-checks and the engine's unit benches
model-check:
	python3 model/test_model.py
	bash tests/unit/engine/run.sh

# Tests of the project's own scripts
test:
	python3 -m unittest tests.test_check_floorplan tests.test_handoff tests.test_layout_sums

clean-engine:
	rm -rf $(ENGINE_BUILD)

# The tile's floorplan and placement
-include flow/tile/tile.mk

# The project's own checks
include scripts/checks.mk

# Engine ECO
-include eco/eco.mk

# Metal-only change of the tile
-include eco/metal/metal.mk

# The 1.2 GHz speed grade
-include grades/1200/grade.mk

# The low-power build at 1.1 GHz (release 1.3)
-include lowpower/lowpower.mk

# Both levels from RTL to GDS and through the ECO, their whole sign-off in
# turn (a tile's run needs its engine's), and the project's own checks on the
# results
.PHONY: signoff signoff-checks handoff handoff-eco

signoff:
	$(MAKE) signoff-engine
	$(MAKE) signoff-tile
	$(MAKE) equivalence-eco-engine
	$(MAKE) signoff-eco-engine
	$(MAKE) signoff-eco-tile
	$(MAKE) signoff-eco-metal
	$(MAKE) signoff-checks

signoff-checks: checks check-floorplan-engine check-spares-engine check-spares-engine-eco \
	check-floorplan-tile check-floorplan-tile-eco check-floorplan-tile-metal \
	check-ram-power-engine check-ram-power-tile \
	flat-timing scan-links flat-timing-eco scan-links-eco flat-timing-metal scan-links-metal \
	check-engine-sums-1.1

# Hand-off folders in build/handoff: each level before and after the ECO, the
# tile after the metal-only change, and the flat checks of each, every folder
# with its files' checksums in SHA256SUMS
HANDOFF := $(BUILD)/handoff
HANDOFF_NOTES := $(BUILD)/handoff_notes

# $(call handoff_folder,FOLDER,FILES)
handoff_folder = rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/
# $(call handoff_sums,FOLDER)
handoff_sums = (cd $(1) && sha256sum * > SHA256SUMS) && echo "handoff: $(1): $$(ls $(1) | wc -l) files"

# A sign-off report comes from a sign-off run alone, so a missing one stops
# the hand-off
$(BUILD)/signoff/%/report.json:
	@echo "handoff: FAIL no $@; run that sign-off in full first"; exit 1

# Each sign-off report and the summary of its verdict and figures
$(HANDOFF_NOTES)/%/signoff_report.json: $(BUILD)/signoff/%/report.json
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NOTES)/%/signoff_summary.txt: $(BUILD)/signoff/%/report.json scripts/signoff_summary.py
	@mkdir -p $(@D)
	python3 scripts/signoff_summary.py --report $< --out $@

# Engine port budgets from each engine configuration and its mode constraints
$(HANDOFF_NOTES)/%/bru_engine_port_budgets.txt: signoff/%.toml signoff/bru_engine.limits.toml \
		$(ENGINE_SDC) $(ENGINE_SHIFT_SDC) scripts/engine_budgets.py
	@mkdir -p $(@D)
	python3 scripts/engine_budgets.py --config $< --out $@

$(HANDOFF_NOTES)/bru_engine_eco/bru_engine_port_budgets.txt: $(ECO_ENGINE_BUILD)/3_edit/frozen.toml

# Engine, in a folder named by its configuration
ENGINE_NAME := $(basename $(notdir $(ENGINE_CONFIG)))
ENGINE_HANDOFF := $(addprefix $(ENGINE_BUILD)/6_final/bru_engine.,odb def gds v spef) $(ENGINE_VIEWS) \
	$(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_CONFIG) signoff/$(ENGINE_NAME).limits.toml \
	$(addprefix $(HANDOFF_NOTES)/$(ENGINE_NAME)/,bru_engine_port_budgets.txt signoff_report.json signoff_summary.txt)

# Tile
TILE_NAME := $(basename $(notdir $(TILE_CONFIG)))
TILE_HANDOFF := $(addprefix $(TILE_BUILD)/6_final/bru_tile.,odb def gds v spef) $(TILE_VIEWS) \
	$(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_CONFIG) signoff/$(TILE_NAME).limits.toml \
	$(addprefix $(HANDOFF_NOTES)/$(TILE_NAME)/,signoff_report.json signoff_summary.txt)

# Engine after the ECO, with the frozen comparison's exceptions that its
# configuration includes
ECO_ENGINE_HANDOFF := $(addprefix $(ECO_ENGINE_BUILD)/6_final/bru_engine.,odb def gds v spef) $(ECO_ENGINE_VIEWS) \
	$(ENGINE_SDC) $(ENGINE_SHIFT_SDC) signoff/bru_engine_eco.toml signoff/bru_engine.limits.toml \
	$(ECO_ENGINE_BUILD)/3_edit/frozen.toml \
	$(addprefix $(HANDOFF_NOTES)/bru_engine_eco/,bru_engine_port_budgets.txt signoff_report.json signoff_summary.txt)

# Tile after the ECO
ECO_TILE_HANDOFF := $(addprefix $(ECO_TILE_BUILD)/6_final/bru_tile.,odb def gds v spef) $(ECO_TILE_VIEWS) \
	$(TILE_SDC) $(TILE_SHIFT_SDC) signoff/bru_tile_eco.toml signoff/bru_tile.limits.toml \
	$(ECO_TILE_BUILD)/6_final/frozen.toml \
	$(addprefix $(HANDOFF_NOTES)/bru_tile_eco/,signoff_report.json signoff_summary.txt)

# Flat timing and scan links, the ECO's copies under an eco_ prefix
flat_reports = $(foreach mode,func shift,$(addprefix $(1)/,flat_$(mode).log setup_ss_$(mode).rpt hold_ff_$(mode).rpt))
scan_link_reports = $(foreach level,engine tile flat,\
	$(addprefix $(1)/,scan_links_$(level).log scan_links_$(level).rpt worst_setup_$(level).rpt worst_hold_$(level).rpt))
FLAT_HANDOFF := $(call flat_reports,$(FLAT_BUILD)) $(call scan_link_reports,$(SCAN_LINKS_BUILD))
FLAT_ECO_HANDOFF := $(call flat_reports,$(FLAT_ECO_BUILD)) $(call scan_link_reports,$(SCAN_LINKS_ECO_BUILD))
FLAT_METAL_HANDOFF := $(call flat_reports,$(FLAT_METAL_BUILD)) $(foreach level,tile flat,\
	$(addprefix $(SCAN_LINKS_METAL_BUILD)/,scan_links_$(level).log scan_links_$(level).rpt worst_setup_$(level).rpt worst_hold_$(level).rpt))

# Check reports come from their own targets alone, so a missing one stops the
# hand-off
$(FLAT_HANDOFF) $(FLAT_ECO_HANDOFF) $(FLAT_METAL_HANDOFF):
	@echo "handoff: FAIL no $@; run make flat-timing scan-links flat-timing-eco scan-links-eco flat-timing-metal scan-links-metal first"; exit 1

# Tile after the metal-only change, with the patched interface, the change's
# plan and DRC windows, and its own flat reports
METAL_HANDOFF := $(addprefix $(METAL_TILE_BUILD)/6_final/bru_tile.,odb def gds v spef) $(METAL_TILE_VIEWS) \
	$(TILE_SDC) $(TILE_SHIFT_SDC) signoff/bru_tile_metal_eco.toml signoff/bru_tile.limits.toml \
	$(METAL_SRC)/doc/interface.rst $(METAL_TILE_BUILD)/1_fix/fix.json $(METAL_TILE_BUILD)/1_fix/used_spares.txt \
	$(METAL_BUILD)/drc_windows.json \
	$(addprefix $(HANDOFF_NOTES)/bru_tile_metal_eco/,signoff_report.json signoff_summary.txt)

$(METAL_BUILD)/drc_windows.json:
	@echo "handoff: FAIL no $@; run make check-drc-windows-metal first"; exit 1

handoff: $(ENGINE_HANDOFF) $(TILE_HANDOFF)
	$(call handoff_folder,$(HANDOFF)/$(ENGINE_NAME),$(ENGINE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/$(ENGINE_NAME))
	$(call handoff_folder,$(HANDOFF)/$(TILE_NAME),$(TILE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/$(TILE_NAME))

# A speed grade's hand-off: each level as above, with the flat checks'
# reports of the grade in the tile's folder
.PHONY: handoff-grade
handoff-grade: $(ENGINE_HANDOFF) $(TILE_HANDOFF) $(FLAT_HANDOFF)
	$(call handoff_folder,$(HANDOFF)/$(ENGINE_NAME),$(ENGINE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/$(ENGINE_NAME))
	$(call handoff_folder,$(HANDOFF)/$(TILE_NAME),$(TILE_HANDOFF) $(FLAT_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/$(TILE_NAME))

handoff-eco: $(ECO_ENGINE_HANDOFF) $(ECO_TILE_HANDOFF) $(FLAT_HANDOFF) $(FLAT_ECO_HANDOFF) $(METAL_HANDOFF) $(FLAT_METAL_HANDOFF)
	$(call handoff_folder,$(HANDOFF)/bru_engine_eco,$(ECO_ENGINE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/bru_engine_eco)
	$(call handoff_folder,$(HANDOFF)/bru_tile_eco,$(ECO_TILE_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/bru_tile_eco)
	$(call handoff_folder,$(HANDOFF)/flat,$(FLAT_HANDOFF))
	$(foreach file,$(FLAT_ECO_HANDOFF),cp $(file) $(HANDOFF)/flat/eco_$(notdir $(file)) &&) true
	$(call handoff_sums,$(HANDOFF)/flat)
	$(call handoff_folder,$(HANDOFF)/bru_tile_metal_eco,$(METAL_HANDOFF) $(FLAT_METAL_HANDOFF))
	$(call handoff_sums,$(HANDOFF)/bru_tile_metal_eco)

# The balanced-scan build of the 1.1 GHz tile (release 1.4), whose hand-off
# rule reads the hand-off lists above
-include balanced_scan/balanced_scan.mk

# The area build of the 1.1 GHz product in one bump pitch less (release 1.5)
-include area/area.mk
