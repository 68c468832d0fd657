# Engine ECO

# The frozen engine's database stays as make builds it. The ECO takes a copy
# of the sources with the patches applied, resynthesizes it, and edits a copy
# of the final database.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_ENGINE_BUILD := $(ECO_BUILD)/bru_engine
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED_FOLDERS := rtl/lib rtl/engine rtl/macros tests/unit/engine tests/assertions
ECO_COPIED := $(ECO_COPIED_FOLDERS) rtl/bru_pkg.sv tb/bru_engine_tb.sv model/bru_model.py model/gen_engine_cases.py model/test_model.py
ECO_COPIED_FILES := $(sort $(filter-out %/__pycache__,$(wildcard $(addsuffix /*,$(ECO_COPIED_FOLDERS)))) $(filter-out $(ECO_COPIED_FOLDERS),$(ECO_COPIED)))
ECO_ENGINE_RTL := $(addprefix $(ECO_SRC)/,$(RELEASED_ENGINE_RTL))
FROZEN_ENGINE := $(ENGINE_BUILD)/6_final

export ECO_ENGINE_BUILD FROZEN_ENGINE PNR_HOLD_MISSED_ONLY

.PHONY: eco-engine eco-src-engine eco-synth-engine eco-edit-engine eco-route-engine eco-finish-engine \
	eco-gds-engine eco-views-engine equivalence-eco-engine signoff-eco-engine

# Patched copy of the sources, with the cases regenerated from the patched
# model and the unit benches run on the patched RTL
$(ECO_BUILD)/stamps/src: FORCE $(ECO_COPIED_FILES) $(ECO_PATCHES) | $(BUILD)
	$(call content_stamp,$^)

$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar --exclude=__pycache__ -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/gen_engine_cases.py | tail -1
	bash $(ECO_SRC)/tests/unit/engine/run.sh $(abspath $(ECO_BUILD)/unit)
	@touch $@

eco-src-engine: $(ECO_SRC)/patched

# Synthesis of the patched RTL, by the frozen engine's script
$(ECO_BUILD)/stamps/synth: FORCE $(ECO_SRC)/patched $(ENGINE_FLOW_SDC) tools/synth.tcl tools/tools.mk $(ENGINE_RAM_LIBS)
	$(call content_stamp,$(ECO_ENGINE_RTL) $(filter-out %/patched,$^),$(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(SYNTH_VERSION))

$(ECO_ENGINE_BUILD)/1_synth/bru_engine.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,engine,$(@D),$(ENGINE_FLOW_SDC),$(ECO_ENGINE_RTL))
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

eco-synth-engine: $(ECO_ENGINE_BUILD)/1_synth/bru_engine.v

# Cone of the product registers in the resynthesized netlist
ECO_SETTINGS := eco/settings.tcl flow/engine/settings.tcl

$(ECO_BUILD)/stamps/cone: FORCE $(ECO_ENGINE_BUILD)/1_synth/bru_engine.v eco/cone.tcl $(ECO_SETTINGS)
	$(call content_stamp,$^,$(PNR_VERSION))

$(ECO_ENGINE_BUILD)/2_cone/cone.tcl: $(ECO_BUILD)/stamps/cone
	@mkdir -p $(@D)
	$(call place_and_route,eco/cone.tcl,$(@D)/cone.log)
	@grep -E "^cone\.tcl:" $(@D)/cone.log

# Edit of a copy of the frozen final database: the old cone out, the new one
# in and placed with every other cell locked
$(ECO_BUILD)/stamps/edit: FORCE $(FROZEN_ENGINE)/bru_engine.odb $(ECO_ENGINE_BUILD)/2_cone/cone.tcl eco/edit.tcl \
		$(ECO_SETTINGS) $(ENGINE_FLOW_SDC)
	$(call content_stamp,$(FROZEN_ENGINE)/bru_engine.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(PNR_VERSION))

$(ECO_ENGINE_BUILD)/3_edit/bru_engine.odb $(ECO_ENGINE_BUILD)/3_edit/frozen.toml &: $(ECO_BUILD)/stamps/edit
	@mkdir -p $(@D)
	$(call place_and_route,eco/edit.tcl,$(@D)/edit.log)
	$(call flow_log_check,$(@D)/edit.log)
	@grep -E "^edit\.tcl:" $(@D)/edit.log

eco-edit-engine: $(ECO_ENGINE_BUILD)/3_edit/bru_engine.odb

# Repair of the new cone, routing of the changed nets and fill
$(ECO_BUILD)/stamps/route: FORCE $(ECO_ENGINE_BUILD)/3_edit/bru_engine.odb eco/route.tcl $(ECO_SETTINGS) $(ENGINE_FLOW_SDC)
	$(call content_stamp,$(ECO_ENGINE_BUILD)/3_edit/bru_engine.def $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(ROUTE_THREADS) $(PNR_VERSION))

$(ECO_ENGINE_BUILD)/5_route/bru_engine.odb: $(ECO_BUILD)/stamps/route
	@mkdir -p $(@D)
	$(call place_and_route,eco/route.tcl,$(@D)/route.log)
	$(call flow_log_check,$(@D)/route.log)
	@grep -E "^route\.tcl:" $(@D)/route.log
	@cat $(@D)/global.figures $(@D)/route.figures

eco-route-engine: $(ECO_ENGINE_BUILD)/5_route/bru_engine.odb

# Final database, DEF, netlist, parasitics and constraints, by the frozen
# engine's own script on the ECO's build folder
$(ECO_BUILD)/stamps/finish: FORCE $(ECO_ENGINE_BUILD)/5_route/bru_engine.odb $(ENGINE_FINISH_FLOW) $(ENGINE_FLOW_SDC)
	$(call content_stamp,$(ECO_ENGINE_BUILD)/5_route/bru_engine.def $(filter-out %.odb,$^),$(THREADS) $(PNR_VERSION))

$(ECO_ENGINE_BUILD)/6_final/bru_engine.odb: $(ECO_BUILD)/stamps/finish
	@mkdir -p $(@D)
	ENGINE_BUILD=$(ECO_ENGINE_BUILD) $(call place_and_route,flow/engine/finish.tcl,$(@D)/finish.log)
	$(call flow_log_check,$(@D)/finish.log)
	@cat $(@D)/final.figures

eco-finish-engine: $(ECO_ENGINE_BUILD)/6_final/bru_engine.odb

# GDS of the ECO'd engine
$(ECO_BUILD)/stamps/gds: FORCE $(ECO_ENGINE_BUILD)/6_final/bru_engine.odb scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS)
	$(call content_stamp,$(ECO_ENGINE_BUILD)/6_final/bru_engine.def $(filter-out %.odb,$^))

$(ECO_ENGINE_BUILD)/6_final/bru_engine.gds: $(ECO_BUILD)/stamps/gds
	python3 scripts/merge_gds.py --def $(ECO_ENGINE_BUILD)/6_final/bru_engine.def --top bru_engine \
	  --technology $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(ENGINE_RAM_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*' --out $@

eco-gds-engine: $(ECO_ENGINE_BUILD)/6_final/bru_engine.gds

# Abstract and timing views of the ECO'd engine for the tile, one session a
# corner, as for the frozen engine
ECO_ENGINE_VIEWS := $(ECO_ENGINE_BUILD)/views/bru_engine.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_ENGINE_BUILD)/views/bru_engine_$(word 1,$(subst :, ,$(corner))).lib)

$(ECO_BUILD)/stamps/views: FORCE $(ECO_ENGINE_BUILD)/6_final/bru_engine.odb $(ENGINE_FLOW_SDC) flow/engine/views.tcl flow/engine/settings.tcl
	$(call content_stamp,$(ECO_ENGINE_BUILD)/6_final/bru_engine.def $(ECO_ENGINE_BUILD)/6_final/bru_engine.spef $(filter-out %.odb,$^),$(PNR_VERSION))

$(ECO_ENGINE_VIEWS) &: $(ECO_BUILD)/stamps/views
	@mkdir -p $(@D)
	grep -v set_driving_cell $(ENGINE_FLOW_SDC) > $(@D)/bru_engine_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  ENGINE_BUILD=$(ECO_ENGINE_BUILD) VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_CELL_LIBS="$(call cell_libs,$(word 2,$(subst :, ,$(corner))))" \
	  $(call place_and_route,flow/engine/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log);)
	@grep -h "^views\.tcl:" $(@D)/views_*.log

eco-views-engine: $(ECO_ENGINE_VIEWS)

eco-engine: $(ECO_ENGINE_BUILD)/6_final/bru_engine.gds $(ECO_ENGINE_VIEWS)

# Equivalence of the ECO'd final netlist with the patched RTL
$(ECO_BUILD)/stamps/equivalence: FORCE $(ECO_ENGINE_BUILD)/6_final/bru_engine.odb $(ECO_SRC)/patched $(EQUIVALENCE_FILES) tools/tools.mk
	$(call content_stamp,$(ECO_ENGINE_BUILD)/6_final/bru_engine.v $(ECO_ENGINE_RTL) $(filter-out %.odb %/patched,$^),$(SYNTH_VERSION) $(EQUIVALENCE_VERSION))

$(ECO_ENGINE_BUILD)/equivalence/pass: $(ECO_BUILD)/stamps/equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equivalence_reference,bru_engine,$(@D)/in/reference.v,$(ECO_ENGINE_RTL),scan_out,$(SLOW_CELL_LIBS) $(ENGINE_RAM_LIBS))
	$(call equivalence_job,$(@D),$(ECO_ENGINE_BUILD)/6_final/bru_engine.v,scan_out,$(ECO_ENGINE_BUILD)/1_synth/stages,$(SLOW_CELL_LIBS) $(ENGINE_RAM_LIBS))
	$(call equivalence_check,$(@D))
	@touch $@

equivalence-eco-engine: $(ECO_ENGINE_BUILD)/equivalence/pass

# Sign-off of the ECO'd engine, every check, against the frozen final layout
signoff-eco-engine: eco-engine $(ECO_ENGINE_BUILD)/3_edit/frozen.toml $(FROZEN_ENGINE)/bru_engine.odb $(ENGINE_RAM_LIBS)
	signoff run signoff/bru_engine_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bru_engine_eco $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Tile reassembly with the ECO'd engine

# The frozen tile's final database stays as make builds it. The ECO re-times a
# copy of it with the ECO'd engine's views in all four places; another build of
# the frozen tile can stand in (make FROZEN_TILE_BUILD=...).
FROZEN_TILE_BUILD ?= $(TILE_BUILD)
FROZEN_TILE := $(FROZEN_TILE_BUILD)/6_final
ECO_TILE_BUILD := $(ECO_BUILD)/bru_tile
ECO_ENGINE_VIEW_DIR := $(ECO_ENGINE_BUILD)/views
ECO_ENGINE_GDS := $(ECO_ENGINE_BUILD)/6_final/bru_engine.gds

# Slack in ps below which the reassembled tile is repaired
ECO_TILE_MARGIN ?= 0

export FROZEN_TILE ECO_TILE_BUILD ECO_TILE_MARGIN

.PHONY: eco-cases-tile eco-finish-tile eco-gds-tile eco-tile eco-views-tile signoff-eco-tile

# The tile's cases regenerated from the patched model in the copy; the bench
# reads the committed ones, so both must be equal
$(ECO_BUILD)/stamps/tile_cases: FORCE $(ECO_SRC)/patched model/gen_tile_cases.py $(wildcard tests/cases/tile/*)
	$(call content_stamp,$(ECO_SRC)/model/bru_model.py $(filter-out FORCE %/patched,$^))

$(ECO_SRC)/tile_cases: $(ECO_BUILD)/stamps/tile_cases
	cp model/gen_tile_cases.py $(ECO_SRC)/model/
	rm -rf $(ECO_SRC)/tests/cases/tile
	python3 $(ECO_SRC)/model/gen_tile_cases.py | tail -1
	diff -r -q tests/cases/tile $(ECO_SRC)/tests/cases/tile \
	  || { echo "eco-cases-tile: the patched model changes the tile's cases"; exit 1; }
	@echo "eco-cases-tile: the $(words $(wildcard tests/cases/tile/*)) tile case files are unchanged under the patched model"
	@touch $@

eco-cases-tile: $(ECO_SRC)/tile_cases

# Reassembly: the frozen routes extracted and timed with the new views, and
# repaired only where they fail. The engine's abstract must be the frozen one.
$(ECO_BUILD)/stamps/tile: FORCE $(FROZEN_TILE)/bru_tile.odb $(ECO_ENGINE_VIEWS) eco/tile.tcl flow/tile/settings.tcl \
		$(TILE_FLOW_SDC) $(TILE_RAM_LIBS)
	$(call content_stamp,$(FROZEN_TILE)/bru_tile.def $(wildcard $(ECO_ENGINE_VIEW_DIR)/*.figures) \
	  $(filter-out %.odb,$^),$(DONT_USE) $(THREADS) $(ROUTE_THREADS) $(PNR_VERSION) $(ECO_TILE_MARGIN))

$(ECO_TILE_BUILD)/6_final/bru_tile.odb $(ECO_TILE_BUILD)/6_final/frozen.toml &: $(ECO_BUILD)/stamps/tile
	@mkdir -p $(@D)
	cmp $(ENGINE_VIEW_DIR)/bru_engine.lef $(ECO_ENGINE_VIEW_DIR)/bru_engine.lef \
	  || { echo "eco-tile: the ECO'd engine's abstract differs from the frozen tile's"; exit 1; }
	ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) $(call place_and_route,eco/tile.tcl,$(@D)/tile.log)
	$(call flow_log_check,$(@D)/tile.log)
	@grep -E "^tile\.tcl:" $(@D)/tile.log
	@cat $(@D)/final.figures
	@if cmp -s $(FROZEN_TILE)/bru_tile.def $(@D)/bru_tile.def; then \
	  echo "eco-tile: the reassembled DEF equals the frozen tile's, so no cell, pin or wire changed"; \
	else echo "eco-tile: the reassembled DEF differs from the frozen tile's, and frozen.toml lists the changed cells"; fi

eco-finish-tile: $(ECO_TILE_BUILD)/6_final/bru_tile.odb

# GDS of the reassembled tile, with the ECO'd engine's GDS in its cell
$(ECO_BUILD)/stamps/tile_gds: FORCE $(ECO_TILE_BUILD)/6_final/bru_tile.odb scripts/merge_gds.py scripts/merge_block_gds.py \
		$(KLAYOUT_TECH) $(CELL_GDS) $(ECO_ENGINE_GDS)
	$(call content_stamp,$(ECO_TILE_BUILD)/6_final/bru_tile.def $(filter-out %.odb,$^))

$(ECO_TILE_BUILD)/6_final/bru_tile.gds: $(ECO_BUILD)/stamps/tile_gds
	python3 scripts/merge_gds.py --def $(ECO_TILE_BUILD)/6_final/bru_tile.def --top bru_tile \
	  --technology $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_RAM_LEFS) $(abspath $(ECO_ENGINE_VIEW_DIR)/bru_engine.lef) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*|bru_engine' --out $(ECO_TILE_BUILD)/6_final/bru_tile_cells.gds
	python3 scripts/merge_block_gds.py --gds $(ECO_TILE_BUILD)/6_final/bru_tile_cells.gds --top bru_tile \
	  --block bru_engine=$(ECO_ENGINE_GDS) --allow-empty 'fake.*' --out $@

eco-gds-tile: $(ECO_TILE_BUILD)/6_final/bru_tile.gds

eco-tile: $(ECO_TILE_BUILD)/6_final/bru_tile.gds $(ECO_SRC)/tile_cases

# Timing views and abstract of the reassembled tile, one session a corner,
# with the ECO'd engine's views
ECO_TILE_VIEWS := $(ECO_TILE_BUILD)/views/bru_tile.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TILE_BUILD)/views/bru_tile_$(word 1,$(subst :, ,$(corner))).lib)

$(ECO_BUILD)/stamps/tile_views: FORCE $(ECO_TILE_BUILD)/6_final/bru_tile.odb $(TILE_FLOW_SDC) flow/tile/views.tcl \
		flow/tile/settings.tcl $(ECO_ENGINE_VIEWS)
	$(call content_stamp,$(ECO_TILE_BUILD)/6_final/bru_tile.def $(ECO_TILE_BUILD)/6_final/bru_tile.spef $(filter-out %.odb,$^),$(PNR_VERSION))

$(ECO_TILE_VIEWS) &: $(ECO_BUILD)/stamps/tile_views
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/{:a;/\\$$/{N;ba};d}' $(TILE_FLOW_SDC) > $(@D)/bru_tile_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  TILE_BUILD=$(ECO_TILE_BUILD) ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) \
	  VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) VIEW_CELL_LIBS="$(call cell_libs,$(word 2,$(subst :, ,$(corner))))" \
	  $(call place_and_route,flow/tile/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log);)
	@grep -h "^views\.tcl:" $(@D)/views_*.log

eco-views-tile: $(ECO_TILE_VIEWS)

# Sign-off of the reassembled tile, every check; it needs the ECO'd engine's
# own whole run on the same GDS and patched RTL, and a whole run takes a while
signoff-eco-tile: eco-tile $(ECO_TILE_BUILD)/6_final/frozen.toml $(FROZEN_TILE_BUILD)/1_synth/bru_tile.v $(RAM_LIBS)
	signoff run signoff/bru_tile_eco.toml -D frozen_tile=$(FROZEN_TILE_BUILD) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/bru_tile_eco $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)
