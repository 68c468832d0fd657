# Quillback-BRU transform engine, area build: release 1.1's function (the
# engine ECO in its base layers) built again at 0.909 ns in a 99.144 um die,
# with its RAMs arranged again
include = "signoff/bru_engine_area.limits.toml"
design = "designs/bru_engine_area.json"

# Fanout limit of the constraints, derived in the specification's targets
timing.max_fanout = 47

# The build; a trial's can stand in by -D engine_build=FOLDER
[vars]
engine_build = "build/bru_engine_area"

[files]
synth = "$engine_build/1_synth/bru_engine.v"
def = "$engine_build/6_final/bru_engine.def"
gds = "$engine_build/6_final/bru_engine.gds"

# Release 1.1's engine after the ECO, whose ports and pin order this engine
# keeps on its spine-facing edge, so that the tile meets the same pins. The
# outline is narrower, so the pins' shapes move with the east edge.
[frozen]
start = "build/eco/bru_engine/6_final/bru_engine.def"
keep = ["ports", "pin_order"]
reason = "the area engine keeps release 1.1's ports and pin order on a narrower outline"

[[mode]]
name = "func"
sdc = ["constraints/bru_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bru_engine_shift.sdc"]

# Engine port budgets, the project's: registers stand on both sides of every
# port, and the tile spends at most 300 ps outside the engine on each side
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "key_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.3]
load_ff = 4

[[timing.port]]
name = "tw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 4

# Scan shift runs at 200 MHz, and the scan ports get half its cycle
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4

# The clock's own driver
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# RAMs of the engine; the views are the run-time copies without power tables
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/rams/fakeram_256x128.lib", typical = "build/rams/fakeram_256x128.lib", fast = "build/rams/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rams/fakeregfile_128x64.lib", typical = "build/rams/fakeregfile_128x64.lib", fast = "build/rams/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan flops are swapped in and stitched in the layout; the RTL already has
# the scan ports, with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
