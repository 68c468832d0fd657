# Metal-only change of the tile after the engine ECO

# The tile's patches in this folder apply after the engine ECO's, to a copy of
# their own: the engine ECO's patched copy with the tile's RTL, documents,
# bench and cases added. The released sources stay as they are.
METAL_BUILD := $(BUILD)/eco_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_TILE_BUILD := $(METAL_BUILD)/bru_tile
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_COPIED_FOLDERS := rtl/tile tb/tile tests/cases/tile
METAL_COPIED := $(METAL_COPIED_FOLDERS) tb/bru_tile_tb.sv doc/interface.rst model/gen_tile_cases.py
METAL_COPIED_FILES := $(sort $(wildcard $(addsuffix /*,$(METAL_COPIED_FOLDERS)))) \
	$(filter-out $(METAL_COPIED_FOLDERS),$(METAL_COPIED))
METAL_TILE_RTL := $(addprefix $(METAL_SRC)/,$(RELEASED_TILE_RTL))

.PHONY: eco-src-metal eco-synth-metal function-metal

# Patched copy: the engine ECO's copy first, then the tile's files and patches
$(METAL_BUILD)/stamps/src: FORCE $(ECO_SRC)/patched $(METAL_COPIED_FILES) $(METAL_PATCHES) | $(BUILD)
	$(call content_stamp,$(ECO_ENGINE_RTL) $(filter-out FORCE %/patched,$^))

$(METAL_SRC)/patched: $(METAL_BUILD)/stamps/src
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	tar -C $(ECO_SRC) --exclude=patched --exclude=tile_cases --exclude=__pycache__ -cf - . | tar -xf - -C $(METAL_SRC)
	tar --exclude=__pycache__ -cf - $(METAL_COPIED) | tar -xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	@echo "eco-src-metal: $(words $(METAL_PATCHES)) patches applied to $(METAL_SRC)"
	@touch $@

eco-src-metal: $(METAL_SRC)/patched

# Sign-off's checks of the patched RTL and bench alone, which need no layout
function-metal: $(METAL_SRC)/patched
	signoff run signoff/bru_tile_metal_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bru_tile_metal_eco.function

# Synthesis of the patched tile, by the tile's own script, with the ECO'd
# engine's slow view for each engine; the layout is not built from it, but the
# equivalence of the changed layout is judged against it
METAL_BOX_LIBS := $(ECO_ENGINE_BUILD)/views/bru_engine_ss.lib

$(METAL_BUILD)/stamps/synth: FORCE $(METAL_SRC)/patched $(TILE_FLOW_SDC) tools/synth.tcl tools/tools.mk $(TILE_RAM_LIBS) $(METAL_BOX_LIBS)
	$(call content_stamp,$(METAL_TILE_RTL) $(filter-out FORCE %/patched,$^),$(DONT_USE) $(SLOW_CELL_LIBS) $(THREADS) $(SYNTH_VERSION))

$(METAL_TILE_BUILD)/1_synth/bru_tile.v: $(METAL_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,tile,$(@D),$(TILE_FLOW_SDC),$(METAL_TILE_RTL),$(METAL_BOX_LIBS))
	@grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log

eco-synth-metal: $(METAL_TILE_BUILD)/1_synth/bru_tile.v

# The change on the ECO'd tile's final layout: spare cells already placed are
# wired to the changed register, only the changed nets are routed, on the fix
# layers, with every other net's wires held, and the new routes are spliced in
METAL_START := $(ECO_TILE_BUILD)/6_final
METAL_SETTINGS := eco/metal/settings.tcl flow/tile/settings.tcl

export METAL_START METAL_TILE_BUILD

.PHONY: eco-fix-metal eco-edit-metal eco-route-metal eco-finish-metal eco-gds-metal eco-metal signoff-eco-metal

# Spare cells and existing nets that make up the patched register's D
$(METAL_BUILD)/stamps/fix: FORCE $(METAL_START)/bru_tile.odb $(METAL_TILE_BUILD)/1_synth/bru_tile.v eco/metal/find_fix.py
	$(call content_stamp,$(METAL_START)/bru_tile.def $(METAL_START)/bru_tile.v $(filter-out %.odb,$^),$(SLOW_CELL_LIBS))

$(METAL_TILE_BUILD)/1_fix/fix.tcl: $(METAL_BUILD)/stamps/fix
	@mkdir -p $(@D)
	python3 eco/metal/find_fix.py --netlist $(METAL_START)/bru_tile.v --def $(METAL_START)/bru_tile.def \
	  --patched $(METAL_TILE_BUILD)/1_synth/bru_tile.v --liberty $(SLOW_CELL_LIBS) \
	  --out $(@D)/fix.json --tcl $@ --used $(@D)/used_spares.txt

eco-fix-metal: $(METAL_TILE_BUILD)/1_fix/fix.tcl

# New connections on a copy of the final database, the wires of the nets that
# lose a pin dropped
$(METAL_BUILD)/stamps/edit: FORCE $(METAL_TILE_BUILD)/1_fix/fix.tcl eco/metal/edit.tcl $(METAL_SETTINGS)
	$(call content_stamp,$(METAL_START)/bru_tile.def $^,$(PNR_VERSION))

$(METAL_TILE_BUILD)/2_edit/bru_tile.def: $(METAL_BUILD)/stamps/edit
	@mkdir -p $(@D)
	ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) $(call place_and_route,eco/metal/edit.tcl,$(@D)/edit.log)
	@grep -E "^edit\.tcl:" $(@D)/edit.log

eco-edit-metal: $(METAL_TILE_BUILD)/2_edit/bru_tile.def

# Held wires, routes of the changed nets, and the splice
$(METAL_BUILD)/stamps/route: FORCE $(METAL_TILE_BUILD)/2_edit/bru_tile.def eco/metal/wires.py eco/metal/route.tcl $(METAL_SETTINGS)
	$(call content_stamp,$^,$(THREADS) $(PNR_VERSION))

# A branch whose route leaves markers on the changed nets is tried again from
# the next nearest old pin of its net, up to four attempts in all.
METAL_ROUTE := $(METAL_TILE_BUILD)/3_route

$(METAL_TILE_BUILD)/4_splice/bru_tile.def: $(METAL_BUILD)/stamps/route
	@mkdir -p $(METAL_ROUTE) $(@D)
	@rm -f $(METAL_ROUTE)/avoid.json
	@for attempt in 1 2 3 4; do \
	  echo "eco-route-metal: attempt $$attempt"; \
	  python3 eco/metal/wires.py hold --def $(METAL_TILE_BUILD)/2_edit/bru_tile.def --plan $(METAL_TILE_BUILD)/1_fix/fix.json \
	    --tech-lef $(TECH_LEF) --out $(METAL_ROUTE)/held.def --branches $(METAL_ROUTE)/branches.json \
	    --avoid $(METAL_ROUTE)/avoid.json || exit 1; \
	  ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) $(call place_and_route,eco/metal/route.tcl,$(METAL_ROUTE)/route.log); \
	  grep -E "^route\.tcl:" $(METAL_ROUTE)/route.log; \
	  python3 eco/metal/wires.py splice --def $(METAL_TILE_BUILD)/2_edit/bru_tile.def --plan $(METAL_TILE_BUILD)/1_fix/fix.json \
	    --routed $(METAL_ROUTE)/routed.def --branches $(METAL_ROUTE)/branches.json \
	    --drc $(METAL_ROUTE)/drc.rpt --avoid $(METAL_ROUTE)/avoid.json --out $@; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	done; \
	echo "eco-route-metal: FAIL four attempts left markers on the changed nets"; exit 1

eco-route-metal: $(METAL_TILE_BUILD)/4_splice/bru_tile.def

# Final database, netlist, parasitics and reports
$(METAL_BUILD)/stamps/finish: FORCE $(METAL_TILE_BUILD)/4_splice/bru_tile.def eco/metal/finish.tcl $(METAL_SETTINGS) \
		$(TILE_FLOW_SDC) $(ECO_ENGINE_VIEWS)
	$(call content_stamp,$(filter-out FORCE,$^),$(THREADS) $(PNR_VERSION))

$(METAL_TILE_BUILD)/6_final/bru_tile.odb: $(METAL_BUILD)/stamps/finish
	@mkdir -p $(@D)
	ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) $(call place_and_route,eco/metal/finish.tcl,$(@D)/finish.log)
	$(call flow_log_check,$(@D)/finish.log)
	@cat $(@D)/final.figures

eco-finish-metal: $(METAL_TILE_BUILD)/6_final/bru_tile.odb

# GDS, with the ECO'd engine's GDS in its cell
$(METAL_BUILD)/stamps/gds: FORCE $(METAL_TILE_BUILD)/6_final/bru_tile.odb scripts/merge_gds.py scripts/merge_block_gds.py \
		$(KLAYOUT_TECH) $(CELL_GDS) $(ECO_ENGINE_GDS)
	$(call content_stamp,$(METAL_TILE_BUILD)/6_final/bru_tile.def $(filter-out %.odb,$^))

$(METAL_TILE_BUILD)/6_final/bru_tile.gds: $(METAL_BUILD)/stamps/gds
	python3 scripts/merge_gds.py --def $(METAL_TILE_BUILD)/6_final/bru_tile.def --top bru_tile \
	  --technology $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_RAM_LEFS) $(abspath $(ECO_ENGINE_VIEW_DIR)/bru_engine.lef) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*|bru_engine' --out $(METAL_TILE_BUILD)/6_final/bru_tile_cells.gds
	python3 scripts/merge_block_gds.py --gds $(METAL_TILE_BUILD)/6_final/bru_tile_cells.gds --top bru_tile \
	  --block bru_engine=$(ECO_ENGINE_GDS) --allow-empty 'fake.*' --out $@

eco-gds-metal: $(METAL_TILE_BUILD)/6_final/bru_tile.gds

eco-metal: $(METAL_TILE_BUILD)/6_final/bru_tile.gds

# Sign-off of the changed tile, every check, against the ECO'd tile's layout
signoff-eco-metal: eco-metal $(METAL_SRC)/patched $(METAL_TILE_BUILD)/1_synth/bru_tile.v $(ECO_TILE_BUILD)/6_final/bru_tile.def $(RAM_LIBS)
	signoff run signoff/bru_tile_metal_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bru_tile_metal_eco \
	  $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Sign-off checks a fifth of the die's DRC windows a run. Seeded runs of the
# DRC alone, side by side, draw other windows, until each window that the new
# wires cross has been in a passing draw (make drc-draws-metal SEEDS="1 2 3").
SEEDS ?= 1 2 3 4
DRAW_JOBS ?= 3
METAL_DRC_DRAWS = $(sort $(wildcard $(BUILD)/signoff/bru_tile_metal_eco.drc_*))

.PHONY: drc-draws-metal check-drc-windows-metal

drc-draws-metal: eco-metal $(RAM_LIBS)
	@for seed in $(SEEDS); do \
	  ( signoff run signoff/bru_tile_metal_eco.toml --only drc --seed $$seed -j $(DRAW_JOBS) \
	    --out $(BUILD)/signoff/bru_tile_metal_eco.drc_$$seed > $(METAL_BUILD)/drc_$$seed.log 2>&1; \
	    echo "drc-draws-metal: seed $$seed: $$(tail -1 $(METAL_BUILD)/drc_$$seed.log)" ) & \
	done; wait

# Windows with new wires against the full sign-off run's draw and every
# seeded one; fails while a window has been in no passing draw
check-drc-windows-metal:
	python3 eco/metal/drc_windows.py --start $(METAL_START)/bru_tile.def --final $(METAL_TILE_BUILD)/6_final/bru_tile.def \
	  --plan $(METAL_TILE_BUILD)/1_fix/fix.json --out $(METAL_BUILD)/drc_windows.json \
	  --draws $(BUILD)/signoff/bru_tile_metal_eco $(METAL_DRC_DRAWS)

# Timing views and abstract of the changed tile, one session a corner
METAL_TILE_VIEWS := $(METAL_TILE_BUILD)/views/bru_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),$(METAL_TILE_BUILD)/views/bru_tile_$(word 1,$(subst :, ,$(corner))).lib)

$(METAL_BUILD)/stamps/views: FORCE $(METAL_TILE_BUILD)/6_final/bru_tile.odb $(TILE_FLOW_SDC) flow/tile/views.tcl \
		flow/tile/settings.tcl $(ECO_ENGINE_VIEWS)
	$(call content_stamp,$(METAL_TILE_BUILD)/6_final/bru_tile.def $(METAL_TILE_BUILD)/6_final/bru_tile.spef $(filter-out %.odb,$^),$(PNR_VERSION))

$(METAL_TILE_VIEWS) &: $(METAL_BUILD)/stamps/views
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/{:a;/\\$$/{N;ba};d}' $(TILE_FLOW_SDC) > $(@D)/bru_tile_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  TILE_BUILD=$(METAL_TILE_BUILD) ENGINE_VIEW_DIR=$(ECO_ENGINE_VIEW_DIR) \
	  VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) VIEW_CELL_LIBS="$(call cell_libs,$(word 2,$(subst :, ,$(corner))))" \
	  $(call place_and_route,flow/tile/views.tcl,$(@D)/views_$(word 1,$(subst :, ,$(corner))).log);)
	@grep -h "^views\.tcl:" $(@D)/views_*.log

eco-views-metal: $(METAL_TILE_VIEWS)
