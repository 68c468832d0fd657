# Quillback-BRU blind-rotation tile, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice its estimate of 14,000 cells
cells = 28000

# Outline of the 1.1 GHz tile, 450 x 225 um, 10 by 5 bump pitches of 45 um
[[goal]]
figure = "die_area_um2"
max = 101250

# Drop budget from the bumps; each engine takes 0.75% more inside itself
[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# RAM power of the 1.1 GHz grade scaled with the clock, x 1200 / 1100
[power]
macro_mw.fakeram7_256x256 = 2.182
macro_mw.fakeram7_256x32 = 1.091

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

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Key stream: the fabric's route of the 1.1 GHz tile, 590 ps, is unchanged,
# and now spends 71% of the cycle
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Neighbour routes unchanged, 410 ps each way
[[timing.port]]
name = "ct_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register port, timed against clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput: one loop step with two butterflies an engine
[[goal]]
figure = "bench_step_cycles"
max = 7600
