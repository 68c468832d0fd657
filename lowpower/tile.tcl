# Tile flow settings of the low-power build, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=lowpower/tile.tcl)

# Pins
# Every signal pin is copied from release 1.1's tile after the metal change,
# whose place in the accelerator this build takes
set pins_from $::env(TILE_PINS_FROM)

# Clock tree
# The register tree's upper levels take LVT BUFx12f beside the RVT sizes,
# and the tree is then delayed at its root toward release 1.1's insertion.
# With RVT alone this build's tree came out 25 to 50 ps later than release
# 1.1's, which the key inputs pay for; with the LVT cells free and no delay,
# 40 ps earlier, which put the engines' registers 90 ps after those of their
# ports at SS. Release 1.1's tree stood at a mean of 347 ps on the
# placement's wires and 324 ps once routed.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L}
set clock_tree_aim 343

# Power recovery
set power_recovery 1
set power_recovery_setup_margin 15
