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
