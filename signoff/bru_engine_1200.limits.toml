# Quillback-BRU transform engine, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the engine's estimate of 24,000 cells
cells = 48000

# Outline of the 1.1 GHz engine, 117.342 x 106.920 um, kept so that the
# grade's tile holds the same floorplan
[[goal]]
figure = "die_area_um2"
max = 12547

# Drop budget inside the engine, from its own pins; the tile takes the rest of 2.5%
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# RAM power of the 1.1 GHz grade scaled with the clock, 1.0 mW x 1200 / 1100
[power]
macro_mw.fakeregfile_128x64 = 1.091
macro_mw.fakeram_256x128 = 1.091

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]
