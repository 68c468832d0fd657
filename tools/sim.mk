# Simulator calls of the project's own checks

SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)

# Four-state run of a testbench, with the log shown as it grows:
# $(call four_state_run,TOP,FILES,LOG,PLUSARGS)
# Registers and memories start unknown, which is the simulator's default, so
# no initialization option is given. A netlist runs without its specify blocks.
four_state_run = \
	$(SIM_TOOL) sim --top $(1) --threads $(THREADS) -nospecify $(2) $(4) 2>&1 | tee $(3)

# A dump of a bench's ports over a window of one run, from the bench, a dump
# module that is a second top, and the run's arguments:
# $(call port_activity,LOG,FILES,BENCH_TOP,DUMP_TOP,ARGUMENTS)
port_activity = \
	$(SIM_TOOL) sim $(2) --top $(3) --top $(4) $(5) > $(1) 2>&1 \
	|| { tail -20 $(1); exit 1; }
