# The project's own checks

include tools/sim.mk

CHECKS_BUILD := $(BUILD)/checks

# Latest netlist of a level, by stage folder: $(call latest_netlist,BUILD_DIR,TOP,FIRST_STAGE)
latest_netlist = $(lastword $(sort $(wildcard $(1)/[$(3)-9]_*/$(2).v)))
CHECKS_ENGINE_NETLIST ?= $(call latest_netlist,$(ENGINE_BUILD),bru_engine,1)
CHECKS_TILE_NETLIST ?= $(call latest_netlist,$(TILE_BUILD),bru_tile,1)
CHECKS_ENGINE_LAYOUT_NETLIST ?= $(call latest_netlist,$(ENGINE_BUILD),bru_engine,3)
CHECKS_TILE_LAYOUT_NETLIST ?= $(call latest_netlist,$(TILE_BUILD),bru_tile,3)

# The RTL that the checks read: the released sources, or for a speed grade
# the patched copy below a folder (make CHECKS_SRC=build/eco_metal/src/)
CHECKS_SRC ?=
RTL_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
RAM_MODELS := $(filter rtl/macros/fake%,$(RTL_MACRO_MODELS))
ENGINE_RTL_FILES := $(addprefix $(CHECKS_SRC),rtl/bru_pkg.sv $(LIB_RTL) $(sort $(wildcard rtl/engine/*.sv)) $(RTL_MACRO_MODELS))
TILE_RTL_FILES := $(ENGINE_RTL_FILES) $(addprefix $(CHECKS_SRC),$(sort $(wildcard rtl/tile/*.sv)))
TILE_PARTNERS := $(sort $(wildcard tb/tile/*.sv))

# Kit cell models of every threshold for netlist runs, made at run time
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_BUILD)/cells/cells.v

$(CELL_MODELS): scripts/cell_models.py $(wildcard $(KIT_CELL_MODELS)/*.v) | $(BUILD)
	python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $@

.PHONY: checks check-slvt-engine check-slvt-tile check-step-loop \
	check-x-engine check-x-tile check-x-engine-netlist check-x-tile-netlist \
	check-scan-engine check-scan-tile check-ram-power-engine check-ram-power-tile \
	flat-timing flat-timing-inputs flat-timing-func flat-timing-shift \
	flat-timing-placed flat-timing-placed-func flat-timing-placed-shift \
	test-checks test-check-scripts test-step-loop test-x test-scan test-flat-timing test-flat-timing-keys

checks: check-slvt-engine check-slvt-tile check-step-loop check-x-engine check-x-tile \
	check-x-engine-netlist check-x-tile-netlist check-scan-engine check-scan-tile check-power-engine

# SLVT share of each level's latest netlist
check-slvt-engine:
	python3 scripts/slvt_share.py --top bru_engine --netlist "$(CHECKS_ENGINE_NETLIST)"

check-slvt-tile:
	python3 scripts/slvt_share.py --top bru_tile --netlist "$(CHECKS_TILE_NETLIST)"

# Step loop of the tile's RTL, measured by its own testbench in Verilator
LOOP_BUILD := $(CHECKS_BUILD)/loop
LOOP_BENCH := $(LOOP_BUILD)/obj/bru_loop_tb
LOOP_FILES := $(TILE_RTL_FILES) tests/assertions/bru_engine_checks.sv $(TILE_PARTNERS) tests/loop/bru_loop_tb.sv

$(LOOP_BENCH): $(LOOP_FILES) | $(BUILD)
	@mkdir -p $(@D)
	@echo "check-step-loop: building the loop testbench"
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module bru_loop_tb $(LOOP_FILES) --Mdir $(@D) -o bru_loop_tb > $(LOOP_BUILD)/build.log 2>&1 \
	  || { tail -20 $(LOOP_BUILD)/build.log; exit 1; }

check-step-loop: $(LOOP_BENCH)
	$(LOOP_BENCH) 2>&1 | tee $(LOOP_BUILD)/loop.log
	@grep -q "^bru_loop_tb: PASS" $(LOOP_BUILD)/loop.log

# Outputs after reset from an unknown start, in the four-state simulator, on
# the RTL and on the latest netlist of each level
X_BUILD := $(CHECKS_BUILD)/xreset
X_ENGINE_BENCH := tests/xreset/bru_engine_xreset_tb.sv
X_TILE_BENCH := $(TILE_PARTNERS) tests/xreset/bru_tile_xreset_tb.sv

check-x-engine: | $(BUILD)
	@mkdir -p $(X_BUILD)
	$(call four_state_run,bru_engine_xreset_tb,$(ENGINE_RTL_FILES) $(X_ENGINE_BENCH),$(X_BUILD)/engine.log)
	@grep -q "^bru_engine_xreset_tb: PASS" $(X_BUILD)/engine.log

check-x-tile: | $(BUILD)
	@mkdir -p $(X_BUILD)
	$(call four_state_run,bru_tile_xreset_tb,$(TILE_RTL_FILES) $(X_TILE_BENCH),$(X_BUILD)/tile.log)
	@grep -q "^bru_tile_xreset_tb: PASS" $(X_BUILD)/tile.log

check-x-engine-netlist: $(CELL_MODELS)
	@mkdir -p $(X_BUILD)
	@echo "check-x-engine-netlist: $(CHECKS_ENGINE_NETLIST)"
	$(call four_state_run,bru_engine_xreset_tb,$(CELL_MODELS) rtl/bru_pkg.sv $(RAM_MODELS) $(CHECKS_ENGINE_NETLIST) \
	  $(X_ENGINE_BENCH),$(X_BUILD)/engine_netlist.log)
	@grep -q "^bru_engine_xreset_tb: PASS" $(X_BUILD)/engine_netlist.log

check-x-tile-netlist: $(CELL_MODELS)
	@mkdir -p $(X_BUILD)
	@echo "check-x-tile-netlist: $(CHECKS_TILE_NETLIST) with $(CHECKS_ENGINE_NETLIST)"
	$(call four_state_run,bru_tile_xreset_tb,$(CELL_MODELS) rtl/bru_pkg.sv $(RAM_MODELS) $(CHECKS_ENGINE_NETLIST) \
	  $(CHECKS_TILE_NETLIST) $(X_TILE_BENCH),$(X_BUILD)/tile_netlist.log)
	@grep -q "^bru_tile_xreset_tb: PASS" $(X_BUILD)/tile_netlist.log

# Scan shift through every chain of the placed or routed netlists
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_SHIFTER := tests/scan/scan_shifter.sv

check-scan-engine: $(CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)/engine
	python3 scripts/scan_chains.py --netlist "$(CHECKS_ENGINE_LAYOUT_NETLIST)" --top bru_engine --chains 4 \
	  --table $(SCAN_BUILD)/engine/chains.hex
	$(call four_state_run,bru_engine_scan_tb,$(CELL_MODELS) $(RAM_MODELS) $(CHECKS_ENGINE_LAYOUT_NETLIST) \
	  $(SCAN_SHIFTER) tests/scan/bru_engine_scan_tb.sv,$(SCAN_BUILD)/engine/shift.log,+chains=$(SCAN_BUILD)/engine/chains.hex)
	@grep -q "^bru_engine_scan_tb: PASS" $(SCAN_BUILD)/engine/shift.log

SCAN_TILE_TABLE := $(SCAN_BUILD)/tile/chains.hex

check-scan-tile: $(CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)/tile
	python3 scripts/scan_chains.py --netlist "$(CHECKS_TILE_LAYOUT_NETLIST)" --top bru_tile --chains 20 \
	  --block "$(CHECKS_ENGINE_LAYOUT_NETLIST)" bru_engine --block-chains 4 --table $(SCAN_TILE_TABLE)
	$(call four_state_run,bru_tile_scan_tb,$(CELL_MODELS) $(RAM_MODELS) $(CHECKS_ENGINE_LAYOUT_NETLIST) \
	  $(CHECKS_TILE_LAYOUT_NETLIST) $(SCAN_SHIFTER) tests/scan/bru_tile_scan_tb.sv,$(SCAN_BUILD)/tile/shift.log,+chains=$(SCAN_TILE_TABLE))
	@grep -q "^bru_tile_scan_tb: PASS" $(SCAN_BUILD)/tile/shift.log

# RAM power in sign-off's power report of each level
# The specification's RAM power; a speed grade gives its own (NAME=MW)
CHECKS_RAM_MW ?=

check-ram-power-engine:
	python3 scripts/check_ram_power.py --level bru_engine --config $(ENGINE_CONFIG) $(addprefix --ram-mw ,$(CHECKS_RAM_MW)) \
	  --report $(ENGINE_SIGNOFF_OUT)/power/instances.tsv

check-ram-power-tile:
	python3 scripts/check_ram_power.py --level bru_tile --config $(TILE_CONFIG) $(addprefix --ram-mw ,$(CHECKS_RAM_MW)) \
	  --report $(TILE_SIGNOFF_OUT)/power/instances.tsv

# Released layouts against their run records' checksums. Sign-off's record
# check lets every main figure move by 2% (a slack by 2% of the period) and
# would not see a changed layout. The tile layouts of releases 1.1 to 1.5
# are rebuilt only at their release commits, since every tile now carries
# the mended register port, so the build compares only those releases'
# engine layouts (check-engine-sums-*). check-layout-sums-1.6 compares
# every tile layout of release 1.6 with its release run's record.
LAYOUT_SUMS_1_1 := runs/release-1.1-layouts.sha256
LAYOUT_SUMS_1_2 := runs/release-1.2-layouts.sha256
LAYOUT_SUMS_1_3 := runs/release-1.3-layouts.sha256
LAYOUT_SUMS_1_4 := runs/release-1.4-layouts.sha256
LAYOUT_SUMS_1_5 := runs/release-1.5-layouts.sha256
LAYOUT_SUMS_1_6 := runs/release-1.6-layouts.sha256
LAYOUT_SUMS_BAD := $(CHECKS_BUILD)/layout_sums_bad

.PHONY: check-layout-sums-1.1 test-layout-sums-1.1 check-layout-sums-1.2 test-layout-sums-1.2
.PHONY: check-layout-sums-1.3 test-layout-sums-1.3 check-layout-sums-1.4 test-layout-sums-1.4
.PHONY: check-layout-sums-1.5 test-layout-sums-1.5 check-layout-sums-1.6 test-layout-sums-1.6
.PHONY: check-grade-bench test-grade-bench

check-layout-sums-1.1:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_1)

check-layout-sums-1.2:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_2)

check-layout-sums-1.3:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_3)

check-layout-sums-1.4:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_4)

check-layout-sums-1.5:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_5)

check-layout-sums-1.6:
	python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_1_6)

# Engine lines of a release's list: $(call engine_sums,LIST)
ENGINE_SUMS := $(CHECKS_BUILD)/engine_sums

define engine_sums
	@mkdir -p $(ENGINE_SUMS)
	grep -E '^#|  build/[^ ]*/bru_engine\.(def|gds)$$' $(1) > $(ENGINE_SUMS)/$(notdir $(1))
	python3 scripts/check_layout_sums.py --list $(ENGINE_SUMS)/$(notdir $(1))
endef

.PHONY: check-engine-sums-1.1 check-engine-sums-1.2 check-engine-sums-1.3 check-engine-sums-1.5

check-engine-sums-1.1:
	$(call engine_sums,$(LAYOUT_SUMS_1_1))

check-engine-sums-1.2:
	$(call engine_sums,$(LAYOUT_SUMS_1_2))

check-engine-sums-1.3:
	$(call engine_sums,$(LAYOUT_SUMS_1_3))

check-engine-sums-1.5:
	$(call engine_sums,$(LAYOUT_SUMS_1_5))

# The check with a tile DEF listed as a copy whose version 5.8 reads 5.7:
# $(call layout_sums_test,TARGET,LIST,DEF)
define layout_sums_test
	@rm -rf $(LAYOUT_SUMS_BAD) && mkdir -p $(LAYOUT_SUMS_BAD)
	@cp $(3) $(LAYOUT_SUMS_BAD)/bru_tile.def
	@printf 7 | dd of=$(LAYOUT_SUMS_BAD)/bru_tile.def bs=1 seek=10 conv=notrunc status=none
	@test "$$(cmp -l $(3) $(LAYOUT_SUMS_BAD)/bru_tile.def | wc -l)" -eq 1 \
	  || { echo "$(1): FAIL the copy does not differ from the DEF in one byte"; exit 1; }
	@sed 's|  $(3)$$|  $(LAYOUT_SUMS_BAD)/bru_tile.def|' $(2) > $(LAYOUT_SUMS_BAD)/layouts.sha256
	@grep -q "  $(LAYOUT_SUMS_BAD)/bru_tile.def$$" $(LAYOUT_SUMS_BAD)/layouts.sha256 \
	  || { echo "$(1): FAIL the list does not name the copy"; exit 1; }
	@if python3 scripts/check_layout_sums.py --list $(LAYOUT_SUMS_BAD)/layouts.sha256 > $(LAYOUT_SUMS_BAD)/check.log; then \
	  cat $(LAYOUT_SUMS_BAD)/check.log; echo "$(1): FAIL the changed DEF passed"; exit 1; fi
	@cat $(LAYOUT_SUMS_BAD)/check.log
	@grep -qE "^check_layout_sums: FAIL $(LAYOUT_SUMS_BAD)/bru_tile.def: [0-9a-f]{64}, listed " $(LAYOUT_SUMS_BAD)/check.log \
	  || { echo "$(1): FAIL the check did not name the changed DEF"; exit 1; }
	@echo "$(1): PASS the DEF with one byte changed fails"
endef

test-layout-sums-1.1: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.1,$(LAYOUT_SUMS_1_1),build/bru_tile/6_final/bru_tile.def)

test-layout-sums-1.2: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.2,$(LAYOUT_SUMS_1_2),build/bru_tile_1200/6_final/bru_tile.def)

test-layout-sums-1.3: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.3,$(LAYOUT_SUMS_1_3),build/bru_tile_lp/6_final/bru_tile.def)

test-layout-sums-1.4: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.4,$(LAYOUT_SUMS_1_4),build/bru_tile_scan/6_final/bru_tile.def)

test-layout-sums-1.5: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.5,$(LAYOUT_SUMS_1_5),build/bru_tile_area/6_final/bru_tile.def)

test-layout-sums-1.6: | $(BUILD)
	$(call layout_sums_test,test-layout-sums-1.6,$(LAYOUT_SUMS_1_6),build/bru_tile_1200/6_final/bru_tile.def)

# Bench entries of the 1.2 GHz grade's, the low-power build's, the scan
# build's and the area build's design files against the locked design files
# of the layouts whose function each carries
GRADE_BENCH_PAIRS := --pair designs/bru_engine_1200.json designs/bru_engine_eco.json \
	--pair designs/bru_tile_1200.json designs/bru_tile_metal_eco.json \
	--pair designs/bru_engine_lp.json designs/bru_engine_eco.json \
	--pair designs/bru_tile_lp.json designs/bru_tile_metal_eco.json \
	--pair designs/bru_tile_scan.json designs/bru_tile_metal_eco.json \
	--pair designs/bru_engine_area.json designs/bru_engine_eco.json \
	--pair designs/bru_tile_area.json designs/bru_tile_metal_eco.json
GRADE_BENCH_BAD := $(CHECKS_BUILD)/grade_bench_bad
grade_bench_drop_run = import json; design = json.load(open("designs/$(1).json")); \
	design["bench"]["plusargs"].pop(); json.dump(design, open("$(GRADE_BENCH_BAD)/$(1).json", "w"), indent=2)

check-grade-bench:
	python3 scripts/check_grade_bench.py $(GRADE_BENCH_PAIRS)

# The check on copies of the tile grade's, the low-power tile's, the scan
# tile's and the area tile's design files, each without its last run
test-grade-bench: | $(BUILD)
	@rm -rf $(GRADE_BENCH_BAD) && mkdir -p $(GRADE_BENCH_BAD)
	@for design in bru_tile_1200 bru_tile_lp bru_tile_scan bru_tile_area; do \
	  python3 -c '$(call grade_bench_drop_run,'"$$design"')' || exit 1; \
	  if python3 scripts/check_grade_bench.py --pair $(GRADE_BENCH_BAD)/$$design.json designs/bru_tile_metal_eco.json \
	    > $(GRADE_BENCH_BAD)/$$design.log; then \
	    cat $(GRADE_BENCH_BAD)/$$design.log; echo "test-grade-bench: FAIL the copy of $$design without a run passed"; exit 1; fi; \
	  cat $(GRADE_BENCH_BAD)/$$design.log; \
	  grep -q "^check_grade_bench: FAIL $(GRADE_BENCH_BAD)/$$design.json plusargs: " $(GRADE_BENCH_BAD)/$$design.log \
	    || { echo "test-grade-bench: FAIL the check did not name plusargs for $$design"; exit 1; }; \
	  echo "test-grade-bench: PASS the copy of $$design without a run fails on plusargs"; \
	done

# Floorplan targets of the tile's final layout, before and after the engine
# ECO: outline, engine places and channels, RAM rows and pin edges, halos,
# port edges, the signal layers and the spare cells
TILE_FLOORPLAN_CHECK = python3 scripts/check_tile_floorplan.py --settings flow/tile/settings.tcl \
	--tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(TILE_RAM_LEFS),--lef $(lef))

.PHONY: check-floorplan-tile check-floorplan-tile-eco check-floorplan-tile-metal test-floorplan-tile

# The interface document whose port table the tile's pins follow; a speed
# grade names its patched copy
TILE_INTERFACE ?= doc/interface.rst

# Scan chain options of a build that balances its chains: the tile's and the
# engine's netlists and the chains within two flops of each other (make
# TILE_FLOORPLAN_CHAINS="--netlist T.v --engine-netlist E.v --balanced-chains 0-18");
# none for the released tiles
TILE_FLOORPLAN_CHAINS ?=

check-floorplan-tile:
	$(TILE_FLOORPLAN_CHECK) --interface $(TILE_INTERFACE) --def $(TILE_BUILD)/6_final/bru_tile.def \
	  --engine-lef $(ENGINE_VIEW_DIR)/bru_engine.lef --spares final $(TILE_FLOORPLAN_CHAINS)

check-floorplan-tile-eco:
	$(TILE_FLOORPLAN_CHECK) --interface doc/interface.rst --def $(ECO_TILE_BUILD)/6_final/bru_tile.def \
	  --engine-lef $(ECO_ENGINE_VIEW_DIR)/bru_engine.lef --spares final

# The metal-only change, with the spare cells that it uses named; the rest
# must still be tied and open
check-floorplan-tile-metal:
	$(TILE_FLOORPLAN_CHECK) --interface $(METAL_SRC)/doc/interface.rst --def $(METAL_TILE_BUILD)/6_final/bru_tile.def \
	  --engine-lef $(ECO_ENGINE_VIEW_DIR)/bru_engine.lef --spares final --used-spares $(METAL_TILE_BUILD)/1_fix/used_spares.txt

# The check on a small good tile, which must pass, and on bad copies of it,
# each of which must fail with its own line: CASE:PATTERN, a dot for a space
TILE_FLOORPLAN_CASES := tests/cases/floorplan
TILE_FLOORPLAN_BAD := engine_orientation:u_engine2.rotation wide_channel:west.channel m8_wire:signal.wire.on.M8 \
	key_port_south:key.stream:.ports.on.the.north.edge cell_in_halo:halo ram_pins_away:pin.edge.faces \
	no_nets:DEF.holds unparsed_line:statements.all.understood \
	spare_resized:spare.cells.keep.their.inserted.masters:.spare_g01_nand2_1 \
	spare_no_register_flop:g00.lacks.dff_reg \
	spare_register_clock:spare_g00_dff_reg.CLK.on.clknet_0_clk:.tree.of.clk,.not.clk_reg \
	spare_port_clock:spare_g01_dff.CLK.on.clk:.the.clk.port \
	spare_output:spare.outputs.open:.spare_g01_inv_0.Y.drives.spare_fix \
	spare_far:within.25.um.of.a.spare.group:.worst.92.13.um,.u_buf
tile_floorplan_case = $(TILE_FLOORPLAN_CHECK) --interface $(TILE_FLOORPLAN_CASES)/tile_interface.rst \
	--engine-lef $(TILE_FLOORPLAN_CASES)/tile_engine.lef --def $(TILE_FLOORPLAN_CASES)/tile_$(1).def --spares final

# The good tile with the chains of a small tile and engine netlist, made by
# make_tile_chains.py in the same folder, and bad copies of the tile netlist
TILE_CHAINS_BAD := long:chains.0.to.18.balanced.within.two.flops:.5.to.8.flops,.3.apart \
	cut:chain.17.runs.from.scan_in.17..to.scan_out.17.:.bru_tile.chain.17:.c17_q0.reaches.nothing \
	cut:chains.0.to.18.balanced.within.two.flops:.chain.17.not.traced
tile_chains_case = $(call tile_floorplan_case,good) --engine-netlist $(TILE_FLOORPLAN_CASES)/tile_chains_engine.v \
	--netlist $(TILE_FLOORPLAN_CASES)/tile_chains_$(1).v --balanced-chains 0-18

test-floorplan-tile:
	@output=$$($(call tile_floorplan_case,good) 2>&1) \
	  || { echo "$$output" | grep FAIL; echo "test-floorplan-tile: FAIL the good tile failed"; exit 1; }; \
	echo "$$output" | tail -1
	@for pair in $(TILE_FLOORPLAN_BAD); do \
	  input=$${pair%%:*}; pattern=$${pair#*:}; \
	  if output=$$($(call tile_floorplan_case,$$input) 2>&1); then \
	    echo "test-floorplan-tile: FAIL the bad input '$$input' passed"; exit 1; fi; \
	  echo "$$output" | grep -E "^check_tile_floorplan: FAIL .*$$pattern" || { echo "$$output" | tail -5; \
	    echo "test-floorplan-tile: FAIL the bad input '$$input' failed without a FAIL line on $$pattern"; exit 1; }; \
	done
	@output=$$($(call tile_chains_case,good) 2>&1) \
	  || { echo "$$output" | grep FAIL; echo "test-floorplan-tile: FAIL the good tile with its chains failed"; exit 1; }; \
	echo "$$output" | grep -E "balanced|failed$$"
	@for pair in $(TILE_CHAINS_BAD); do \
	  input=$${pair%%:*}; pattern=$${pair#*:}; \
	  if output=$$($(call tile_chains_case,$$input) 2>&1); then \
	    echo "test-floorplan-tile: FAIL the bad chains '$$input' passed"; exit 1; fi; \
	  echo "$$output" | grep -E "^check_tile_floorplan: FAIL .*$$pattern" || { echo "$$output" | tail -5; \
	    echo "test-floorplan-tile: FAIL the bad chains '$$input' failed without a FAIL line on $$pattern"; exit 1; }; \
	done
	@echo "test-floorplan-tile: PASS the good tile passes with and without its chains and all" \
	  "$(words $(TILE_FLOORPLAN_BAD) $(TILE_CHAINS_BAD)) bad cases fail"

# Flat timing of the tile with its engines, one session a mode, with the
# key inputs' worst paths apart: $(call flat_timing,MODE,SDC,OUT_DIR[,KEY_PORTS])
FLAT_KEY_PORTS := key_valid key_data[*]
flat_timing = \
	FLAT_MODE=$(1) FLAT_SDC=$(2) FLAT_OUT=$(3) FLAT_RAM_LIBS="$(RAM_LIBS)" FLAT_KEY_PORTS="$(or $(4),$(FLAT_KEY_PORTS))" \
	$(call place_and_route,scripts/flat_timing.tcl,$(3)/flat_$(1).log); \
	grep -E "^(FIGURE|flat_timing.tcl:)" $(3)/flat_$(1).log

# On sign-off's final netlists and extracted parasitics of both levels
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_ENGINE_OUT := $(ENGINE_SIGNOFF_OUT)
FLAT_TILE_OUT := $(TILE_SIGNOFF_OUT)
FLAT_INPUTS := $(FLAT_ENGINE_OUT)/layout/final.v $(FLAT_TILE_OUT)/layout/final.v \
	$(foreach corner,SS FF,$(FLAT_ENGINE_OUT)/parasitics/$(corner).spef $(FLAT_TILE_OUT)/parasitics/$(corner).spef)
flat_extracted = \
	FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_OUT)/layout/final.v FLAT_TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v \
	FLAT_ENGINE_SPEF_SS=$(FLAT_ENGINE_OUT)/parasitics/SS.spef FLAT_ENGINE_SPEF_FF=$(FLAT_ENGINE_OUT)/parasitics/FF.spef \
	FLAT_TILE_SPEF_SS=$(FLAT_TILE_OUT)/parasitics/SS.spef FLAT_TILE_SPEF_FF=$(FLAT_TILE_OUT)/parasitics/FF.spef \
	$(call flat_timing,$(1),$(2),$(FLAT_BUILD),$(3))

flat-timing: flat-timing-func flat-timing-shift

flat-timing-inputs:
	@for path in $(FLAT_INPUTS); do \
	  if [ ! -f $$path ]; then echo "flat-timing: FAIL no $$path; run sign-off in full at both levels first"; exit 1; fi; \
	done

flat-timing-func: flat-timing-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_BUILD)
	$(call flat_extracted,func,$(TILE_SDC))

flat-timing-shift: flat-timing-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_BUILD)
	$(call flat_extracted,shift,$(TILE_SHIFT_SDC))

# The same on the tile and engine after the engine ECO, from their own
# sign-off folders
FLAT_ECO_BUILD := $(CHECKS_BUILD)/flat_eco
FLAT_ECO_ENGINE_OUT := $(BUILD)/signoff/bru_engine_eco
FLAT_ECO_TILE_OUT := $(BUILD)/signoff/bru_tile_eco
FLAT_ECO_INPUTS := $(FLAT_ECO_ENGINE_OUT)/layout/final.v $(FLAT_ECO_TILE_OUT)/layout/final.v \
	$(foreach corner,SS FF,$(FLAT_ECO_ENGINE_OUT)/parasitics/$(corner).spef $(FLAT_ECO_TILE_OUT)/parasitics/$(corner).spef)
flat_extracted_eco = \
	FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	FLAT_ENGINE_NETLIST=$(FLAT_ECO_ENGINE_OUT)/layout/final.v FLAT_TILE_NETLIST=$(FLAT_ECO_TILE_OUT)/layout/final.v \
	FLAT_ENGINE_SPEF_SS=$(FLAT_ECO_ENGINE_OUT)/parasitics/SS.spef FLAT_ENGINE_SPEF_FF=$(FLAT_ECO_ENGINE_OUT)/parasitics/FF.spef \
	FLAT_TILE_SPEF_SS=$(FLAT_ECO_TILE_OUT)/parasitics/SS.spef FLAT_TILE_SPEF_FF=$(FLAT_ECO_TILE_OUT)/parasitics/FF.spef \
	$(call flat_timing,$(1),$(2),$(FLAT_ECO_BUILD))

.PHONY: flat-timing-eco flat-timing-eco-inputs flat-timing-eco-func flat-timing-eco-shift

flat-timing-eco: flat-timing-eco-func flat-timing-eco-shift

flat-timing-eco-inputs:
	@for path in $(FLAT_ECO_INPUTS); do \
	  if [ ! -f $$path ]; then echo "flat-timing-eco: FAIL no $$path; run the ECO sign-off in full at both levels first"; exit 1; fi; \
	done

flat-timing-eco-func: flat-timing-eco-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_ECO_BUILD)
	$(call flat_extracted_eco,func,$(TILE_SDC))

flat-timing-eco-shift: flat-timing-eco-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_ECO_BUILD)
	$(call flat_extracted_eco,shift,$(TILE_SHIFT_SDC))

# The same on the tile after the metal-only change, with the ECO'd engine
FLAT_METAL_BUILD := $(CHECKS_BUILD)/flat_metal
FLAT_METAL_TILE_OUT := $(BUILD)/signoff/bru_tile_metal_eco
FLAT_METAL_INPUTS := $(FLAT_ECO_ENGINE_OUT)/layout/final.v $(FLAT_METAL_TILE_OUT)/layout/final.v \
	$(foreach corner,SS FF,$(FLAT_ECO_ENGINE_OUT)/parasitics/$(corner).spef $(FLAT_METAL_TILE_OUT)/parasitics/$(corner).spef)
flat_extracted_metal = \
	FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	FLAT_ENGINE_NETLIST=$(FLAT_ECO_ENGINE_OUT)/layout/final.v FLAT_TILE_NETLIST=$(FLAT_METAL_TILE_OUT)/layout/final.v \
	FLAT_ENGINE_SPEF_SS=$(FLAT_ECO_ENGINE_OUT)/parasitics/SS.spef FLAT_ENGINE_SPEF_FF=$(FLAT_ECO_ENGINE_OUT)/parasitics/FF.spef \
	FLAT_TILE_SPEF_SS=$(FLAT_METAL_TILE_OUT)/parasitics/SS.spef FLAT_TILE_SPEF_FF=$(FLAT_METAL_TILE_OUT)/parasitics/FF.spef \
	$(call flat_timing,$(1),$(2),$(FLAT_METAL_BUILD))

.PHONY: flat-timing-metal flat-timing-metal-inputs flat-timing-metal-func flat-timing-metal-shift

flat-timing-metal: flat-timing-metal-func flat-timing-metal-shift

flat-timing-metal-inputs:
	@for path in $(FLAT_METAL_INPUTS); do \
	  if [ ! -f $$path ]; then echo "flat-timing-metal: FAIL no $$path; run the engine ECO's and the metal change's sign-off in full first"; exit 1; fi; \
	done

flat-timing-metal-func: flat-timing-metal-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_METAL_BUILD)
	$(call flat_extracted_metal,func,$(TILE_SDC))

flat-timing-metal-shift: flat-timing-metal-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_METAL_BUILD)
	$(call flat_extracted_metal,shift,$(TILE_SHIFT_SDC))

# Shift timing of every scan link with scan enable free, on sign-off's final
# netlists and extracted parasitics, at each level and flat (design review,
# finding 14): $(call scan_links,LEVEL,SDC,ENGINE_OUT,TILE_OUT,ENGINE_VIEWS,OUT_DIR[,TEST])
scan_links = \
	SCAN_LEVEL=$(1) SCAN_SDC=$(2) SCAN_OUT=$(6) SCAN_TEST=$(7) \
	SCAN_RAM_LIBS="$(if $(filter engine,$(1)),$(ENGINE_RAM_LIBS),$(RAM_LIBS))" \
	SCAN_ENGINE_NETLIST=$(3)/layout/final.v SCAN_TILE_NETLIST=$(4)/layout/final.v \
	SCAN_ENGINE_SPEF_SS=$(3)/parasitics/SS.spef SCAN_ENGINE_SPEF_FF=$(3)/parasitics/FF.spef \
	SCAN_TILE_SPEF_SS=$(4)/parasitics/SS.spef SCAN_TILE_SPEF_FF=$(4)/parasitics/FF.spef \
	SCAN_ENGINE_LIB_SS=$(5)/bru_engine_ss.lib SCAN_ENGINE_LIB_FF=$(5)/bru_engine_ff.lib \
	SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" FAST_CELL_LIBS="$(FAST_CELL_LIBS)" \
	$(call place_and_route,scripts/scan_links.tcl,$(6)/scan_links_$(1)$(if $(7),_test_$(7)).log); \
	grep -E "^(FIGURE|scan_links.tcl:)" $(6)/scan_links_$(1)$(if $(7),_test_$(7)).log

SCAN_LINKS_BUILD := $(CHECKS_BUILD)/scan_links
SCAN_LINKS_ECO_BUILD := $(CHECKS_BUILD)/scan_links_eco

.PHONY: scan-links scan-links-engine scan-links-tile scan-links-flat \
	scan-links-eco scan-links-eco-engine scan-links-eco-tile scan-links-eco-flat test-scan-links

scan-links: scan-links-engine scan-links-tile scan-links-flat

scan-links-engine: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_BUILD)
	$(call scan_links,engine,$(ENGINE_SHIFT_SDC),$(FLAT_ENGINE_OUT),$(FLAT_TILE_OUT),$(ENGINE_VIEW_DIR),$(SCAN_LINKS_BUILD))

scan-links-tile: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_BUILD)
	$(call scan_links,tile,$(TILE_SHIFT_SDC),$(FLAT_ENGINE_OUT),$(FLAT_TILE_OUT),$(ENGINE_VIEW_DIR),$(SCAN_LINKS_BUILD))

scan-links-flat: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_BUILD)
	$(call scan_links,flat,$(TILE_SHIFT_SDC),$(FLAT_ENGINE_OUT),$(FLAT_TILE_OUT),$(ENGINE_VIEW_DIR),$(SCAN_LINKS_BUILD))

# The same after the engine ECO, from the ECO's own sign-off folders and views
scan-links-eco: scan-links-eco-engine scan-links-eco-tile scan-links-eco-flat

scan-links-eco-engine: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_ECO_BUILD)
	$(call scan_links,engine,$(ENGINE_SHIFT_SDC),$(FLAT_ECO_ENGINE_OUT),$(FLAT_ECO_TILE_OUT),$(ECO_ENGINE_BUILD)/views,$(SCAN_LINKS_ECO_BUILD))

scan-links-eco-tile: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_ECO_BUILD)
	$(call scan_links,tile,$(TILE_SHIFT_SDC),$(FLAT_ECO_ENGINE_OUT),$(FLAT_ECO_TILE_OUT),$(ECO_ENGINE_BUILD)/views,$(SCAN_LINKS_ECO_BUILD))

scan-links-eco-flat: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_ECO_BUILD)
	$(call scan_links,flat,$(TILE_SHIFT_SDC),$(FLAT_ECO_ENGINE_OUT),$(FLAT_ECO_TILE_OUT),$(ECO_ENGINE_BUILD)/views,$(SCAN_LINKS_ECO_BUILD))

# The same after the metal-only change, at the tile and flat; the engine is
# the ECO'd one, whose own links scan-links-eco times
SCAN_LINKS_METAL_BUILD := $(CHECKS_BUILD)/scan_links_metal

.PHONY: scan-links-metal scan-links-metal-tile scan-links-metal-flat

scan-links-metal: scan-links-metal-tile scan-links-metal-flat

scan-links-metal-tile: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_METAL_BUILD)
	$(call scan_links,tile,$(TILE_SHIFT_SDC),$(FLAT_ECO_ENGINE_OUT),$(FLAT_METAL_TILE_OUT),$(ECO_ENGINE_BUILD)/views,$(SCAN_LINKS_METAL_BUILD))

scan-links-metal-flat: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_METAL_BUILD)
	$(call scan_links,flat,$(TILE_SHIFT_SDC),$(FLAT_ECO_ENGINE_OUT),$(FLAT_METAL_TILE_OUT),$(ECO_ENGINE_BUILD)/views,$(SCAN_LINKS_METAL_BUILD))

# The check on two bad inputs at the engine, each of which must fail: clock
# gates that pass no edge, and 100 ps more hold uncertainty
test-scan-links: $(RAM_LIBS)
	@mkdir -p $(SCAN_LINKS_BUILD)
	@for test in gates hold; do \
	  if ( $(call scan_links,engine,$(ENGINE_SHIFT_SDC),$(FLAT_ENGINE_OUT),$(FLAT_TILE_OUT),$(ENGINE_VIEW_DIR),$(SCAN_LINKS_BUILD),$$test) ) \
	    > /dev/null 2>&1; then echo "test-scan-links: FAIL the bad input '$$test' passed"; exit 1; fi; \
	  grep -E "^scan_links.tcl: (FAIL|[0-9]+ scan flops)" $(SCAN_LINKS_BUILD)/scan_links_engine_test_$$test.log; \
	done
	@echo "test-scan-links: PASS both bad inputs fail"

# The same script on the placed levels, with parasitics estimated from the
# placement and ideal clocks, because nothing is routed at both levels yet
FLAT_PLACED := $(CHECKS_BUILD)/flat_placed
FLAT_ENGINE_RAM_LEFS := $(foreach ram,fakeregfile_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(ram).lef)
FLAT_TILE_MACRO_LEFS = $(foreach ram,fakeram7_256x32 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(ram).lef) \
	$(ENGINE_VIEW_DIR)/bru_engine.lef

$(FLAT_PLACED)/bru_engine_ss.spef: $(ENGINE_BUILD)/3_place/bru_engine.def scripts/estimate_parasitics.tcl $(ENGINE_RAM_LIBS)
	@mkdir -p $(@D)
	ESTIMATE_DEF=$(ENGINE_BUILD)/3_place/bru_engine.def ESTIMATE_SPEF=$(@D)/bru_engine.spef \
	  ESTIMATE_MACRO_LEFS="$(FLAT_ENGINE_RAM_LEFS)" \
	  ESTIMATE_MACRO_LIBS_ss="$(ENGINE_RAM_LIBS)" ESTIMATE_MACRO_LIBS_ff="$(ENGINE_RAM_LIBS)" \
	  $(call place_and_route,scripts/estimate_parasitics.tcl,$(@D)/estimate_engine.log)

$(FLAT_PLACED)/bru_tile_ss.spef: $(TILE_BUILD)/3_place/bru_tile.def scripts/estimate_parasitics.tcl $(TILE_RAM_LIBS)
	@mkdir -p $(@D)
	ESTIMATE_DEF=$(TILE_BUILD)/3_place/bru_tile.def ESTIMATE_SPEF=$(@D)/bru_tile.spef \
	  ESTIMATE_MACRO_LEFS="$(FLAT_TILE_MACRO_LEFS)" \
	  ESTIMATE_MACRO_LIBS_ss="$(TILE_RAM_LIBS) $(ENGINE_VIEW_DIR)/bru_engine_ss.lib" \
	  ESTIMATE_MACRO_LIBS_ff="$(TILE_RAM_LIBS) $(ENGINE_VIEW_DIR)/bru_engine_ff.lib" \
	  $(call place_and_route,scripts/estimate_parasitics.tcl,$(@D)/estimate_tile.log)

flat_estimated = \
	FLAT_PARASITICS="estimated from placement" FLAT_CLOCKS=ideal \
	FLAT_ENGINE_NETLIST=$(ENGINE_BUILD)/3_place/bru_engine.v FLAT_TILE_NETLIST=$(TILE_BUILD)/3_place/bru_tile.v \
	FLAT_ENGINE_SPEF_SS=$(FLAT_PLACED)/bru_engine_ss.spef FLAT_ENGINE_SPEF_FF=$(FLAT_PLACED)/bru_engine_ff.spef \
	FLAT_TILE_SPEF_SS=$(FLAT_PLACED)/bru_tile_ss.spef FLAT_TILE_SPEF_FF=$(FLAT_PLACED)/bru_tile_ff.spef \
	$(call flat_timing,$(1),$(2),$(FLAT_PLACED))

FLAT_PLACED_INPUTS := $(FLAT_PLACED)/bru_engine_ss.spef $(FLAT_PLACED)/bru_tile_ss.spef $(RAM_LIBS)

flat-timing-placed: flat-timing-placed-func flat-timing-placed-shift

flat-timing-placed-func: $(FLAT_PLACED_INPUTS)
	$(call flat_estimated,func,$(TILE_SDC))

flat-timing-placed-shift: $(FLAT_PLACED_INPUTS)
	$(call flat_estimated,shift,$(TILE_SHIFT_SDC))

# Clock arrival, buffers and slack at the tile's key, ciphertext and result
# port registers, from a tile's sign-off folder with the engines by their
# views: $(call port_registers,TILE_OUT,ENGINE_VIEWS,SDC,OUT_DIR)
port_registers = \
	PORT_REGISTERS_TILE_OUT=$(1) PORT_REGISTERS_ENGINE_VIEWS=$(2) PORT_REGISTERS_SDC=$(3) PORT_REGISTERS_OUT=$(4) \
	PORT_REGISTERS_RAM_LIBS="$(TILE_RAM_LIBS)" SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" FAST_CELL_LIBS="$(FAST_CELL_LIBS)" \
	$(call place_and_route,scripts/port_registers.tcl,$(4)/port_registers.log); \
	grep "^port_registers.tcl:" $(4)/port_registers.log

# The 1.1 tile after the metal change, with the ECO'd engine, unless these
# name another (make port-registers PORT_REGISTERS_TILE_OUT=build/signoff/bru_tile_eco)
PORT_REGISTERS_TILE_OUT ?= $(BUILD)/signoff/bru_tile_metal_eco
PORT_REGISTERS_ENGINE_VIEWS ?= $(ECO_ENGINE_VIEW_DIR)
PORT_REGISTERS_SDC ?= $(TILE_SDC)
PORT_REGISTERS_OUT ?= $(CHECKS_BUILD)/port_registers

.PHONY: port-registers

port-registers: $(TILE_RAM_LIBS)
	@mkdir -p $(PORT_REGISTERS_OUT)
	$(call port_registers,$(PORT_REGISTERS_TILE_OUT),$(PORT_REGISTERS_ENGINE_VIEWS),$(PORT_REGISTERS_SDC),$(PORT_REGISTERS_OUT))

# Tests of these checks, each on a deliberately bad input that must fail
test-checks: test-check-scripts test-step-loop test-x test-scan test-flat-timing test-flat-timing-keys \
	test-floorplan-tile test-power-engine

test-check-scripts:
	python3 -m unittest -v tests.test_own_checks tests.test_power_split

# The same loop measurement from the first inverse beat instead of the last
test-step-loop: $(LOOP_BENCH)
	@if $(LOOP_BENCH) +pair=first > $(LOOP_BUILD)/first_beat.log 2>&1; then \
	  echo "test-step-loop: FAIL the wrong pair of events passed"; exit 1; fi
	@grep "^FIGURE step_loop_cycles" $(LOOP_BUILD)/first_beat.log
	@grep -q "ERROR: the step loop takes" $(LOOP_BUILD)/first_beat.log
	@echo "test-step-loop: PASS the wrong pair of events fails the bound"

# A design whose control output has no reset, at each level
test-x: | $(BUILD)
	@mkdir -p $(X_BUILD)
	@if $(call four_state_run,bru_engine_xreset_tb,rtl/bru_pkg.sv tests/cases/xreset/bru_engine_unreset.sv \
	  $(X_ENGINE_BENCH),$(X_BUILD)/engine_unreset.log) > /dev/null; then \
	  echo "test-x: FAIL the engine without a reset on busy passed"; exit 1; fi
	@grep "cycles with an unknown output" $(X_BUILD)/engine_unreset.log
	@if $(call four_state_run,bru_tile_xreset_tb,rtl/bru_pkg.sv tests/cases/xreset/bru_tile_unreset.sv \
	  $(X_TILE_BENCH),$(X_BUILD)/tile_unreset.log) > /dev/null; then \
	  echo "test-x: FAIL the tile without a reset on key_credit passed"; exit 1; fi
	@grep "checks with an unknown output" $(X_BUILD)/tile_unreset.log
	@echo "test-x: PASS both designs without a reset fail"

# A small engine netlist shifts, and fails once a flop loses its scan enable
SCAN_CASES := $(SCAN_BUILD)/cases
scan_case = $(call four_state_run,bru_engine_scan_tb,$(CELL_MODELS) tests/cases/scan/$(1).v $(SCAN_SHIFTER) \
	tests/scan/bru_engine_scan_tb.sv,$(SCAN_CASES)/$(1).log,+chains=$(SCAN_CASES)/$(1).hex) > /dev/null

test-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_CASES)
	@for case in good_engine se_tied_low_engine; do \
	  python3 scripts/scan_chains.py --netlist tests/cases/scan/$$case.v --top bru_engine --chains 4 \
	    --table $(SCAN_CASES)/$$case.hex > $(SCAN_CASES)/$$case.trace.log || exit 1; \
	done
	@$(call scan_case,good_engine) && grep -q "^bru_engine_scan_tb: PASS" $(SCAN_CASES)/good_engine.log \
	  || { echo "test-scan: FAIL the good netlist did not shift"; exit 1; }
	@if $(call scan_case,se_tied_low_engine); then echo "test-scan: FAIL the chain with a flop out of shift passed"; exit 1; fi
	@grep "ERROR: chain 0" $(SCAN_CASES)/se_tied_low_engine.log
	@if python3 scripts/scan_chains.py --netlist tests/cases/scan/plain_flop_engine.v --top bru_engine --chains 4 \
	  --table $(SCAN_CASES)/plain_flop_engine.hex > $(SCAN_CASES)/plain_flop_engine.trace.log; then \
	  echo "test-scan: FAIL the netlist with a plain flop that is no spare passed"; exit 1; fi
	@grep "FAIL 1 plain flops that are no spare cells" $(SCAN_CASES)/plain_flop_engine.trace.log
	@echo "test-scan: PASS the good netlist shifts, the broken chain fails and a plain flop outside the spares fails"

# Mission constraints with a setup margin that no path meets, on the placed levels
test-flat-timing: $(FLAT_PLACED_INPUTS)
	@if ( $(call flat_estimated,late,tests/cases/flat/bru_tile_late.sdc) ) > /dev/null 2>&1; then \
	  echo "test-flat-timing: FAIL the unmeetable constraints passed"; exit 1; fi
	@grep "FAIL setup slack" $(FLAT_PLACED)/flat_late.log
	@echo "test-flat-timing: PASS the unmeetable constraints fail"

# The key input check on sign-off's extracted levels with key port names that
# match no port, where the rest of the flat timing passes, and with the
# mission constraints' key inputs 50 ps later or without input delays
FLAT_KEY_LATE_SDC = $(FLAT_BUILD)/bru_tile_key_late.sdc
FLAT_KEY_FREE_SDC = $(FLAT_BUILD)/bru_tile_key_free.sdc
flat_key_case = \
	if ( $(call flat_extracted,$(1),$(2),$(3)) ) > /dev/null 2>&1; then \
	  echo "test-flat-timing-keys: FAIL the bad input '$(1)' passed"; exit 1; fi; \
	grep -E "^flat_timing.tcl: ([0-9]+ key input ports|FAIL|PASS)" $(FLAT_BUILD)/flat_$(1).log; \
	grep -qE "^flat_timing.tcl: FAIL $(4)" $(FLAT_BUILD)/flat_$(1).log \
	  || { tail -5 $(FLAT_BUILD)/flat_$(1).log; echo "test-flat-timing-keys: FAIL the bad input '$(1)' without a line on $(4)"; exit 1; }

test-flat-timing-keys: flat-timing-inputs $(RAM_LIBS)
	@mkdir -p $(FLAT_BUILD)
	@sed 's/-max 590 $$key_in$$/-max 640 $$key_in/' $(TILE_SDC) > $(FLAT_KEY_LATE_SDC)
	@grep -v '^set_input_delay .* $$key_in$$' $(TILE_SDC) > $(FLAT_KEY_FREE_SDC)
	@test "$$(diff $(TILE_SDC) $(FLAT_KEY_LATE_SDC) | grep -c '^>')" -eq 1 \
	  && test "$$(diff $(TILE_SDC) $(FLAT_KEY_FREE_SDC) | grep -c '^<')" -eq 2 \
	  || { echo "test-flat-timing-keys: FAIL the key inputs' delays were not found in $(TILE_SDC)"; exit 1; }
	@$(call flat_key_case,no_keys,$(TILE_SDC),no_such_key_valid no_such_key_data[*],no key input port matches)
	@grep -q "flat_timing.tcl: 1 misses in mode no_keys" $(FLAT_BUILD)/flat_no_keys.log \
	  || { echo "test-flat-timing-keys: FAIL the run without key inputs missed more than them"; exit 1; }
	@$(call flat_key_case,key_late,$(FLAT_KEY_LATE_SDC),,key input setup slack -[0-9.]+ at key_)
	@$(call flat_key_case,key_free,$(FLAT_KEY_FREE_SDC),,130 key input checks without a timed path)
	@echo "test-flat-timing-keys: PASS key port names that match no port, late key inputs and key inputs" \
	  "without input delays each fail"

# Engine power rule: every run of the engine bench with counters bound into
# the engine's RAMs and clock gates, which a sign-off bench may not hold
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_WATCH := tests/power/bru_engine_power_watch.sv
# The design file whose runs are watched, at its clock period; a speed grade
# names its own
POWER_DESIGN ?= designs/bru_engine.json
POWER_PERIOD_NS ?= 0.909
# The bench, and the folder that the runs start in, where its cases lie
POWER_TB ?= tb/bru_engine_tb.sv
POWER_RUN_DIR ?= .
POWER_RUNS_SCRIPT := import json; print("\n".join(json.load(open("$(POWER_DESIGN)"))["bench"]["plusargs"]))

# $(call power_runs,FOLDER,RTL_ROOT): build the bench on the RTL below RTL_ROOT, run each of its runs
power_runs = \
	mkdir -p $(1) && echo "power: building the engine bench on $(2)" && \
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module bru_engine_tb $(addprefix $(2)/,$(ENGINE_RTL_FILES)) $(POWER_TB) $(POWER_WATCH) \
	  --Mdir $(1)/obj -o bru_engine_tb > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
	python3 -c '$(POWER_RUNS_SCRIPT)' > $(1)/runs.txt && test -s $(1)/runs.txt && \
	failed=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  (cd $(POWER_RUN_DIR) && $(abspath $(1))/obj/bru_engine_tb $$run +power +period_ns=$(POWER_PERIOD_NS)) > $(1)/$$name.log 2>&1; \
	  if grep -qx "BENCH PASS" $(1)/$$name.log && ! grep -q "BENCH FAIL" $(1)/$$name.log; then \
	    echo "power: $$name: PASS $$(grep -m1 'phases matched' $(1)/$$name.log | sed 's/^\[[0-9]*\] power: //')"; \
	  else echo "power: $$name: FAIL $$(grep -m1 'power:' $(1)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(1)/runs.txt; \
	echo "power: $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; test $$failed -eq 0

.PHONY: check-power-engine test-power-engine

check-power-engine: | $(BUILD)
	@$(call power_runs,$(POWER_BUILD)/rtl,.)

# The check on RTL whose bank RAMs read in every cycle, which every run must fail
test-power-engine: | $(BUILD)
	@rm -rf $(POWER_BUILD)/bad && mkdir -p $(POWER_BUILD)/bad
	@tar -cf - $(ENGINE_RTL_FILES) | tar -xf - -C $(POWER_BUILD)/bad
	@patch -s -p1 -d $(POWER_BUILD)/bad < tests/power/bank_read_stuck.patch
	@if ( $(call power_runs,$(POWER_BUILD)/bad/check,$(POWER_BUILD)/bad) ) > $(POWER_BUILD)/bad/check.log 2>&1; then \
	  cat $(POWER_BUILD)/bad/check.log; echo "test-power-engine: FAIL the check passed on the bad RTL"; exit 1; fi
	@failed=$$(grep -c ": FAIL .*power: .* read while busy is 0" $(POWER_BUILD)/bad/check.log); \
	  runs=$$(wc -l < $(POWER_BUILD)/bad/check/runs.txt); \
	  if [ "$$failed" -ne "$$runs" ]; then cat $(POWER_BUILD)/bad/check.log; \
	    echo "test-power-engine: FAIL $$failed of $$runs runs failed on a read while busy is 0"; exit 1; fi; \
	  echo "test-power-engine: PASS all $$runs runs failed on the bad RTL with a read while busy is 0"

# Power of each class of cell in a sign-off power report: clock buffers and
# gates, flip-flops, hold buffers by group, the multipliers and modular
# reductions and the rest of the data path, largest first, against release
# 1.1's split where that is at hand
POWER_SPLIT = python3 scripts/power_split.py
POWER_SPLIT_BEFORE := $(BUILD)/power_split_1.1
ENGINE_DATAPATH := ^u_(even|odd)\.u_mul\.
TILE_DATAPATH := ^u_spine_adder\.(west|east)[01]_q\[|^u_spine_adder\.sum[01]\[|^u_acc\.sum_q\[|^u_decompose\.difference_q\[
power_split_args = --report $(1)/report.json --instances $(1)/power/instances.tsv --netlist $(1)/layout/final.v \
	--label $(2) --out $(3)

.PHONY: power-split-1.1 power-split-engine power-split-tile

# The tile split that a build's own is compared with; a build that takes
# another tile's place names that tile's
POWER_SPLIT_TILE_BEFORE ?= $(POWER_SPLIT_BEFORE)/bru_tile_metal_eco.tsv

power-split-1.1:
	@mkdir -p $(POWER_SPLIT_BEFORE)
	$(POWER_SPLIT) $(call power_split_args,$(BUILD)/signoff/bru_engine_eco,bru_engine_eco,$(POWER_SPLIT_BEFORE)/bru_engine_eco.tsv) \
	  --clock-port clk --datapath-pattern '$(ENGINE_DATAPATH)'
	$(POWER_SPLIT) $(call power_split_args,$(BUILD)/signoff/bru_tile_metal_eco,bru_tile_metal_eco,$(POWER_SPLIT_BEFORE)/bru_tile_metal_eco.tsv) \
	  --clock-port clk --clock-port clk_reg --datapath-pattern '$(TILE_DATAPATH)'

power-split-engine:
	@mkdir -p $(CHECKS_BUILD)/power_split
	$(POWER_SPLIT) $(call power_split_args,$(ENGINE_SIGNOFF_OUT),$(ENGINE_NAME),$(CHECKS_BUILD)/power_split/$(ENGINE_NAME).tsv) \
	  --clock-port clk --datapath-pattern '$(ENGINE_DATAPATH)' \
	  $(if $(wildcard $(POWER_SPLIT_BEFORE)/bru_engine_eco.tsv),--compare $(POWER_SPLIT_BEFORE)/bru_engine_eco.tsv)

power-split-tile:
	@mkdir -p $(CHECKS_BUILD)/power_split
	$(POWER_SPLIT) $(call power_split_args,$(TILE_SIGNOFF_OUT),$(TILE_NAME),$(CHECKS_BUILD)/power_split/$(TILE_NAME).tsv) \
	  --clock-port clk --clock-port clk_reg --datapath-pattern '$(TILE_DATAPATH)' \
	  $(if $(wildcard $(POWER_SPLIT_TILE_BEFORE)),--compare $(POWER_SPLIT_TILE_BEFORE))
