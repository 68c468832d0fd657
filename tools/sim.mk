# Simulator calls of the project's own checks

SIM_TOOL := poppy

# Four-state run of a testbench, with the log shown as it grows:
# $(call four_state_run,TOP,FILES,LOG,PLUSARGS)
# Registers and memories start unknown, which is the simulator's default, so
# no initialization option is given. A netlist runs without its specify blocks.
four_state_run = \
	$(SIM_TOOL) sim --top $(1) --threads $(THREADS) -nospecify $(2) $(4) 2>&1 | tee $(3)
