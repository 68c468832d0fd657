# Engine flow settings of the 1.2 GHz grade, read after flow/engine/settings.tcl
# (make ENGINE_GRADE_SETTINGS=grades/1200/engine.tcl)

# SLVT cells serve setup repair alone, after placement, after the clock tree
# and at global route; the grade's DONT_USE bars them everywhere else
set repair_only_cells {*_ASAP7_75t_SL}

# Fill of each threshold voltage that the rows may hold
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power grid
# M5 straps at half the pitch. The drop peaks where rows end beside a RAM and
# a large clock buffer stands at the end; straps added beside the RAM edges
# alone moved the peak to the next such row end, and this grid halved it.
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}

# Repair
# Hold is repaired 16 ps past the uncertainty: at 10 ps the routed engine
# kept under 1 ps at sign-off on the twiddle write inputs.
set hold_margin 16
