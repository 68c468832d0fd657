# Quillback-BRU blind-rotation tile, area build at 1.1 GHz: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice its estimate of 14,000 cells
cells = 28000

# Outline: 405 x 225 um, 9 by 5 bump pitches of 45 um
[[goal]]
figure = "die_area_um2"
max = 91125

# Drop budget from the bumps; each engine takes 0.75% more inside itself
[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_256x32 = 1.0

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

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Key stream: the fabric's route spends 65% of the cycle
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# The setup margin that a build keeps when it spends slack
[[goal]]
figure = "setup_slack_ns"
min = 0.010
