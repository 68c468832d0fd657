# Tile flow settings of the balanced-scan build, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=balanced_scan/tile.tcl)

# Pins
# Every signal pin is copied from release 1.1's tile after the metal change,
# whose place in the accelerator this build takes
set pins_from $::env(TILE_PINS_FROM)

# Scan
# Each engine chain is followed by a segment of the top's core clock flops
# that ends at its tile port, and chains 16 to 18 keep the rest, so that the
# 19 core clock chains differ by one flop at most
set scan_engine_segments 1

# Clock tree
# The tree is built from LVT buffers. With release 1.1's RVT buffers this
# build's routed tree had a mean of 338.9 ps at SS and 185.1 ps at FF, later
# than release 1.1's 325.3 and 179.6 ps; moving the clock gates to their
# registers or an LVT root alone still left it later at FF. With LVT the
# routed mean is 286.7 and 173.6 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_tap_buffer BUFx6f_ASAP7_75t_L

# Repair after routing
# The key inputs' buffers and capture registers take the low threshold and
# are padded for hold again on the extracted routes, as in the low-power
# build. The earlier tree takes the top's registers further from the
# engines', whose clocks the flat timing's reference follows, so the key
# inputs read 34 ps short there with release 1.1's padding. The padding
# that the repairs leave on these inputs is then trimmed back to 8 ps of hold
# at FF in the flow's view of the extracted routes, which sign-off reads a
# few ps better.
set post_route_repair 1
set key_input_low_vt 1
set post_route_hold_margin 5
set key_input_hold_trim 8
