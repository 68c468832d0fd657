# Quillback-BRU transform engine, area build at 1.1 GHz: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the engine's estimate of 24,000 cells
cells = 48000

# Outline: at most 99.144 x 106.920 um, so that two engines and the spine's
# 206.6 um fit the 405 um tile
[[goal]]
figure = "die_area_um2"
max = 10601

# Drop budget inside the engine, from its own pins; the tile takes the rest of 2.5%
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram_256x128 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# The setup margin that a build keeps when it spends slack
[[goal]]
figure = "setup_slack_ns"
min = 0.010
