# Engine flow settings of the 1.2 GHz grade, read after flow/engine/settings.tcl
# (make ENGINE_GRADE_SETTINGS=grades/1200/engine.tcl)

# SLVT cells serve setup repair alone, after placement, after the clock tree
# and at global route; the grade's DONT_USE bars them everywhere else
set repair_only_cells {*_ASAP7_75t_SL}

# Fill of each threshold voltage that the rows may hold
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
