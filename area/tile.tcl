# Tile flow settings of the area build, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=area/tile.tcl)

# Floorplan
# Nine bump pitches across five, one pitch under twice the height
set aspect_floor_pitches 1

# Pins
# The pins are placed afresh on the narrower outline, in the order that they
# take along each edge of release 1.4's tile
set pins_from ""
set pin_order_from $::env(TILE_PIN_ORDER_FROM)

# Scan
# Each engine chain is followed by a segment of the top's core clock flops, as
# in release 1.4
set scan_engine_segments 1

# Clock tree
# LVT buffers, as in release 1.4, whose tree met release 1.1's mean insertion
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_tap_buffer BUFx6f_ASAP7_75t_L

# Repair after routing
# The key inputs are padded for hold on the extracted routes with LVT buffers
# and capture registers, and the padding trimmed back to 8 ps of hold at FF,
# as in release 1.4
set post_route_repair 1
set key_input_low_vt 1
set post_route_hold_margin 5
set key_input_hold_trim 8
# The sessions after routing read the parasitics before the constraints, so
# that the key inputs are padded against the register that sign-off counts
# their budgets from
set parasitics_before_constraints 1
