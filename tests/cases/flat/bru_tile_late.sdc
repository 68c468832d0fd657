# Tile mission constraints with a setup margin that no path meets

source constraints/bru_tile.sdc

# Take 700 ps of the 909 ps core cycle as setup uncertainty
set_clock_uncertainty -setup 700 [get_clocks clk]
