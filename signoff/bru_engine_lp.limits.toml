# Quillback-BRU transform engine, low-power build at 1.1 GHz: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the engine's estimate of 24,000 cells
cells = 48000

# Outline of the 1.1 GHz engine, 117.342 x 106.920 um
[[goal]]
figure = "die_area_um2"
max = 12547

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

# Power in the workload at the typical corner: the logic's 13.05 mW of the ECO'd
# 1.1 GHz engine, 5% lower, and the RAMs' fixed 6.0 mW
[[goal]]
figure = "power_mw"
max = 18.40

# Power recovery stops with 10 ps of setup left at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.010
