# Tool calls for each step of the flow

# Tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
PICTURE_TOOL := openroad

# Every run gets the same pinned thread count; detailed routing may take more
# on an idle machine (make ROUTE_THREADS=8)
THREADS ?= 4
ROUTE_THREADS ?= $(THREADS)

# The router's tree builder takes a bound on skew that OpenROAD's lacks; the
# clock tree stage adds this option with the bound from its settings
PNR_SKEW_OPTION := -max_skew

# The router prices the power of a test in placement and repair when a stage
# names a dump of the block's ports in that test, which OpenROAD can't; the
# stages' constraint reading adds this command with the dump and its scope
PNR_POWER_TEST := set_power_test -input_vcd

# Where a build sets a price for that power against area, the same reading
# gives it by this command of the router's
PNR_POWER_PRICE := set_opt_config -area_per_power

# Hold repair in the engine ECO pads no end that already meets its margin.
# The router's repair otherwise pads such ends against coupling, where
# OpenROAD's has no such option and pads none.
PNR_HOLD_MISSED_ONLY := -hold_missed_only

# The router's repair sizes every cell together before detailed routing,
# most of them on paths that met. Where a repair may change only the cells of
# failing paths, as a grade's SLVT pass, this option holds it to them; the
# flow passes it to that repair alone.
PNR_FEW_CELLS := -few_cells

# The router's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for: at the tile's global route that took
# 6,280 buffers and 160 ps of setup. The tile's stages turn it off with this
# command, which OpenROAD lacks.
PNR_CROSSTALK_OFF := set_signoff_parts -noise_cures 0

# Tool versions, which the stages' stamps hold so that a new tool redoes its steps
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null | head -1)

# Synthesis: $(call synthesize,LEVEL,OUT_DIR,SDC,FILES,BOX_LIBS)
synthesize = \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_RAM_LIB_DIR=$(RAM_LIB_DIR) \
	SYNTH_RAM_LEF_DIR=$(PLATFORM_DIR)/lef \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(3) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_FILES="$(4)" \
	$(if $(5),SYNTH_BOX_LIBS="$(5)") \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = \
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# Layout pictures, which laypnr doesn't draw: $(call picture,SCRIPT,LOG)
picture = \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# Equivalence reference from the RTL:
# $(call equivalence_reference,TOP,OUT,FILES,REMOVED_PORTS,LIBS)
equivalence_reference = \
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) \
	--findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# Equivalence job: the netlist without the removed ports, the libraries and
# the synthesis stages, copied below the job's folder:
# $(call equivalence_job,FOLDER,NETLIST,REMOVED_PORTS,STAGES,LIBS)
EQUIVALENCE_FILES := tools/eqcheck/engine.yaml tools/eqcheck/write_job.py
equivalence_job = \
	python3 tools/eqcheck/write_job.py --template tools/eqcheck/engine.yaml --folder $(1) \
	  --netlist $(2) $(foreach port,$(3),--remove-port $(port)) --hints $(4) --libs $(5)

# Equivalence check of a prepared job folder, in its real path because the
# checker refuses a path through a link: $(call equivalence_check,FOLDER)
equivalence_check = \
	cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; \
	status=$$?; tail -15 check.log; exit $$status

# A layout log where a constraint matched nothing: $(call flow_log_check,LOG)
flow_log_check = \
	if grep -E '\[WARNING STA-036[0-9]\]|\[WARNING STA-0473\]' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
