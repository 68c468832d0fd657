# Engine flow settings of the area build, read after flow/engine/settings.tcl
# (make ENGINE_GRADE_SETTINGS=area/engine.tcl)

# Floorplan
# Two engines and the 206.6 um spine fill the 405 um tile, so the die is at
# most 99.144 um wide: 1,816 sites of core and the two margins
set core_sites 1816

# Macros
# The second bank column faces the first across one read channel, which saves
# the released arrangement's second channel and its rows east of the banks.
# The twiddle channel keeps 16.2 um of rows and the bank channel takes the
# rest. The banks' backs stand one halo from the east edge, so that the port
# pins beside them still reach the rows below.
set ram_arrangement shared_bank_channel
set twiddle_channel_rows 16.2
set bank_east_gap 2.16

# Pins
# Every signal pin is copied from release 1.1's engine after the ECO and moved
# with the east edge
set pins_from $::env(ENGINE_PINS_FROM)

# Power grid
# The tree's root and the RAMs' tap buffers stand together in the bank read
# channel, whose short rails the M5 straps every 5.4 um fed with a drop of
# 1.17% there. M5 straps every 2.7 um halve the rail between two of them.
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}
