# Engine flow settings of the low-power build, read after flow/engine/settings.tcl
# (make ENGINE_GRADE_SETTINGS=lowpower/engine.tcl)

# Placement
# Cells are packed closer than in release 1.1, which shortens the data
# path's wires. At 0.70 the multipliers and the rest of the data path took
# 0.2 mW less in a trial, and the clock tree about 0.1 mW more.
set placement_density 0.70

# Clock tree
# Each cluster of registers is driven by a BUFx4, which takes a third less
# internal power than the BUFx6f that the tree builder chose and loads the
# level above with half the input capacitance. The registers' clock pins
# reached 40 ps of slew at the typical corner with BUFx6f, against a limit
# of 60 ps, and the flops' clock power barely changes with slew.
set clock_leaf_buffer BUFx4_ASAP7_75t_R

# Power recovery
# Cells off the critical paths take the smallest master of their function
# and threshold voltage that keeps 12 ps of setup, the small drives barred
# from every other step among them. Routing the changed nets again costs
# about 5 ps of that.
set power_recovery 1
set power_recovery_setup_margin 12
set power_recovery_cells {*xp*_ASAP7*}

# Power test
# Placement and repair price the power of the engine's ports in the workload
set power_test_vcd $::env(LP_ENGINE_VCD)
set power_test_scope bru_engine_tb/dut
