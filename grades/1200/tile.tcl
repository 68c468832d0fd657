# Tile flow settings of the 1.2 GHz grade, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=grades/1200/tile.tcl)

# SLVT cells serve setup repair alone, after placement, after the clock tree
# and at global route; the grade's DONT_USE bars them everywhere else
set repair_only_cells {*_ASAP7_75t_SL}

# Fill of each threshold voltage that the rows may hold
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Clock tree
# Clock gates stand in the middle of their registers. Each key lane's gate
# was left by its enable logic at one end of the lane, and its registers at
# the far end were clocked 55 ps after those of the lane before at FF.
set clock_gates_to_sinks 1

# The key credit's register is placed beside its pin, as the key inputs'
# registers are. The placer left it 127 um of wire away, behind four buffers
# and inverters, where the flat timing read -21.0 ps of setup on key_credit
# once the register tree stood level with the engines' registers.
set registers_beside_pins {key_credit}

# Pins
# Every signal pin is copied from release 1.1's tile after the metal change,
# whose place in the accelerator the grade takes
set pins_from $::env(TILE_PINS_FROM)

# Repair
# One more repair on the extracted routes pads the key inputs for hold
# afresh, in finer steps than at global route
set post_route_repair 1

# The key inputs' buffers and registers take LVT in that repair, whose delay
# grows less from FF to SS than RVT's, and hold is repaired to 1 ps there
set key_input_low_vt 1
set post_route_hold_margin 1
set key_input_hold_trim ""
