# Tile flow settings of the low-power build, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=lowpower/tile.tcl)

# Pins
# Every signal pin is copied from release 1.1's tile after the metal change,
# whose place in the accelerator this build takes
set pins_from $::env(TILE_PINS_FROM)

# Clock tree
# Clusters of registers are driven by BUFx4, as in the engine, and each clock
# gate stands in the middle of its registers
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set clock_gates_to_sinks 1

# Power recovery
set power_recovery 1
set power_recovery_setup_margin 5
