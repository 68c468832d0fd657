# Quillback-BRU blind-rotation tile, area build: release 1.4's product
# (release 1.1's function with the engine ECO and status bit 3 in its base
# layers, and its core clock scan chains balanced) built again in a 405 x 225 um
# die around four copies of the area engine
include = "signoff/bru_tile_area.limits.toml"
design = "designs/bru_tile_area.json"

# Fanout limit of the constraints, derived in the specification's targets
timing.max_fanout = 47

# The engine's build, views and sign-off report and the tile's build; a
# trial's can stand in by -D NAME=FOLDER
[vars]
engine_views = "build/bru_engine_area/views"
engine_build = "build/bru_engine_area"
engine_report = "build/signoff/bru_engine_area/report.json"
tile_build = "build/bru_tile_area"

[files]
synth = "$tile_build/1_synth/bru_tile.v"
def = "$tile_build/6_final/bru_tile.def"
gds = "$tile_build/6_final/bru_tile.gds"

# Release 1.4's tile, whose ports and pin order on every edge this build
# keeps on a narrower outline; the pins are placed afresh, so their shapes and
# the outline differ
[frozen]
start = "build/bru_tile_scan/6_final/bru_tile.def"
keep = ["ports", "pin_order"]
reason = "the area build keeps release 1.4's ports and the order of its pins along each edge in a 405 um die"

[[mode]]
name = "func"
sdc = ["constraints/bru_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bru_tile_shift.sdc"]

# Ports that the specification's limits leave to the implementation: the
# clocks and resets, the functional ports in shift mode at their mission
# budgets, and the scan ports in mission mode at their shift budget
[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ct_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power comes from the accelerator's bumps, VDD and VSS each on a 45 um pitch
# and half a pitch apart; the feed points lie on the three M9 straps under each
# 16 um pad of this 405 x 225 um die, 9 by 5 bumps of each net. The two lists
# are written by the power grid script into the floorplan folder
# (power_sources.toml).
[power]
workload = "test=workload +reg_ns=5.0"
from_ns = "steps_from_ns"
to_ns = "steps_to_ns"
sources.VDD = [["M9", 4.850, 11.250], ["M9", 11.250, 11.250], ["M9", 17.650, 11.250], ["M9", 4.850, 56.250], ["M9", 11.250, 56.250], ["M9", 17.650, 56.250], ["M9", 4.850, 101.250], ["M9", 11.250, 101.250], ["M9", 17.650, 101.250], ["M9", 4.850, 146.250], ["M9", 11.250, 146.250], ["M9", 17.650, 146.250], ["M9", 4.850, 191.250], ["M9", 11.250, 191.250], ["M9", 17.650, 191.250], ["M9", 49.850, 11.250], ["M9", 56.250, 11.250], ["M9", 62.650, 11.250], ["M9", 49.850, 56.250], ["M9", 56.250, 56.250], ["M9", 62.650, 56.250], ["M9", 49.850, 101.250], ["M9", 56.250, 101.250], ["M9", 62.650, 101.250], ["M9", 49.850, 146.250], ["M9", 56.250, 146.250], ["M9", 62.650, 146.250], ["M9", 49.850, 191.250], ["M9", 56.250, 191.250], ["M9", 62.650, 191.250], ["M9", 94.850, 11.250], ["M9", 101.250, 11.250], ["M9", 107.650, 11.250], ["M9", 94.850, 56.250], ["M9", 101.250, 56.250], ["M9", 107.650, 56.250], ["M9", 94.850, 101.250], ["M9", 101.250, 101.250], ["M9", 107.650, 101.250], ["M9", 94.850, 146.250], ["M9", 101.250, 146.250], ["M9", 107.650, 146.250], ["M9", 94.850, 191.250], ["M9", 101.250, 191.250], ["M9", 107.650, 191.250], ["M9", 139.850, 11.250], ["M9", 146.250, 11.250], ["M9", 152.650, 11.250], ["M9", 139.850, 56.250], ["M9", 146.250, 56.250], ["M9", 152.650, 56.250], ["M9", 139.850, 101.250], ["M9", 146.250, 101.250], ["M9", 152.650, 101.250], ["M9", 139.850, 146.250], ["M9", 146.250, 146.250], ["M9", 152.650, 146.250], ["M9", 139.850, 191.250], ["M9", 146.250, 191.250], ["M9", 152.650, 191.250], ["M9", 184.850, 11.250], ["M9", 191.250, 11.250], ["M9", 197.650, 11.250], ["M9", 184.850, 56.250], ["M9", 191.250, 56.250], ["M9", 197.650, 56.250], ["M9", 184.850, 101.250], ["M9", 191.250, 101.250], ["M9", 197.650, 101.250], ["M9", 184.850, 146.250], ["M9", 191.250, 146.250], ["M9", 197.650, 146.250], ["M9", 184.850, 191.250], ["M9", 191.250, 191.250], ["M9", 197.650, 191.250], ["M9", 229.850, 11.250], ["M9", 236.250, 11.250], ["M9", 242.650, 11.250], ["M9", 229.850, 56.250], ["M9", 236.250, 56.250], ["M9", 242.650, 56.250], ["M9", 229.850, 101.250], ["M9", 236.250, 101.250], ["M9", 242.650, 101.250], ["M9", 229.850, 146.250], ["M9", 236.250, 146.250], ["M9", 242.650, 146.250], ["M9", 229.850, 191.250], ["M9", 236.250, 191.250], ["M9", 242.650, 191.250], ["M9", 274.850, 11.250], ["M9", 281.250, 11.250], ["M9", 287.650, 11.250], ["M9", 274.850, 56.250], ["M9", 281.250, 56.250], ["M9", 287.650, 56.250], ["M9", 274.850, 101.250], ["M9", 281.250, 101.250], ["M9", 287.650, 101.250], ["M9", 274.850, 146.250], ["M9", 281.250, 146.250], ["M9", 287.650, 146.250], ["M9", 274.850, 191.250], ["M9", 281.250, 191.250], ["M9", 287.650, 191.250], ["M9", 319.850, 11.250], ["M9", 326.250, 11.250], ["M9", 332.650, 11.250], ["M9", 319.850, 56.250], ["M9", 326.250, 56.250], ["M9", 332.650, 56.250], ["M9", 319.850, 101.250], ["M9", 326.250, 101.250], ["M9", 332.650, 101.250], ["M9", 319.850, 146.250], ["M9", 326.250, 146.250], ["M9", 332.650, 146.250], ["M9", 319.850, 191.250], ["M9", 326.250, 191.250], ["M9", 332.650, 191.250], ["M9", 364.850, 11.250], ["M9", 371.250, 11.250], ["M9", 377.650, 11.250], ["M9", 364.850, 56.250], ["M9", 371.250, 56.250], ["M9", 377.650, 56.250], ["M9", 364.850, 101.250], ["M9", 371.250, 101.250], ["M9", 377.650, 101.250], ["M9", 364.850, 146.250], ["M9", 371.250, 146.250], ["M9", 377.650, 146.250], ["M9", 364.850, 191.250], ["M9", 371.250, 191.250], ["M9", 377.650, 191.250]]
sources.VSS = [["M9", 27.350, 33.750], ["M9", 33.750, 33.750], ["M9", 40.150, 33.750], ["M9", 27.350, 78.750], ["M9", 33.750, 78.750], ["M9", 40.150, 78.750], ["M9", 27.350, 123.750], ["M9", 33.750, 123.750], ["M9", 40.150, 123.750], ["M9", 27.350, 168.750], ["M9", 33.750, 168.750], ["M9", 40.150, 168.750], ["M9", 27.350, 213.750], ["M9", 33.750, 213.750], ["M9", 40.150, 213.750], ["M9", 72.350, 33.750], ["M9", 78.750, 33.750], ["M9", 85.150, 33.750], ["M9", 72.350, 78.750], ["M9", 78.750, 78.750], ["M9", 85.150, 78.750], ["M9", 72.350, 123.750], ["M9", 78.750, 123.750], ["M9", 85.150, 123.750], ["M9", 72.350, 168.750], ["M9", 78.750, 168.750], ["M9", 85.150, 168.750], ["M9", 72.350, 213.750], ["M9", 78.750, 213.750], ["M9", 85.150, 213.750], ["M9", 117.350, 33.750], ["M9", 123.750, 33.750], ["M9", 130.150, 33.750], ["M9", 117.350, 78.750], ["M9", 123.750, 78.750], ["M9", 130.150, 78.750], ["M9", 117.350, 123.750], ["M9", 123.750, 123.750], ["M9", 130.150, 123.750], ["M9", 117.350, 168.750], ["M9", 123.750, 168.750], ["M9", 130.150, 168.750], ["M9", 117.350, 213.750], ["M9", 123.750, 213.750], ["M9", 130.150, 213.750], ["M9", 162.350, 33.750], ["M9", 168.750, 33.750], ["M9", 175.150, 33.750], ["M9", 162.350, 78.750], ["M9", 168.750, 78.750], ["M9", 175.150, 78.750], ["M9", 162.350, 123.750], ["M9", 168.750, 123.750], ["M9", 175.150, 123.750], ["M9", 162.350, 168.750], ["M9", 168.750, 168.750], ["M9", 175.150, 168.750], ["M9", 162.350, 213.750], ["M9", 168.750, 213.750], ["M9", 175.150, 213.750], ["M9", 207.350, 33.750], ["M9", 213.750, 33.750], ["M9", 220.150, 33.750], ["M9", 207.350, 78.750], ["M9", 213.750, 78.750], ["M9", 220.150, 78.750], ["M9", 207.350, 123.750], ["M9", 213.750, 123.750], ["M9", 220.150, 123.750], ["M9", 207.350, 168.750], ["M9", 213.750, 168.750], ["M9", 220.150, 168.750], ["M9", 207.350, 213.750], ["M9", 213.750, 213.750], ["M9", 220.150, 213.750], ["M9", 252.350, 33.750], ["M9", 258.750, 33.750], ["M9", 265.150, 33.750], ["M9", 252.350, 78.750], ["M9", 258.750, 78.750], ["M9", 265.150, 78.750], ["M9", 252.350, 123.750], ["M9", 258.750, 123.750], ["M9", 265.150, 123.750], ["M9", 252.350, 168.750], ["M9", 258.750, 168.750], ["M9", 265.150, 168.750], ["M9", 252.350, 213.750], ["M9", 258.750, 213.750], ["M9", 265.150, 213.750], ["M9", 297.350, 33.750], ["M9", 303.750, 33.750], ["M9", 310.150, 33.750], ["M9", 297.350, 78.750], ["M9", 303.750, 78.750], ["M9", 310.150, 78.750], ["M9", 297.350, 123.750], ["M9", 303.750, 123.750], ["M9", 310.150, 123.750], ["M9", 297.350, 168.750], ["M9", 303.750, 168.750], ["M9", 310.150, 168.750], ["M9", 297.350, 213.750], ["M9", 303.750, 213.750], ["M9", 310.150, 213.750], ["M9", 342.350, 33.750], ["M9", 348.750, 33.750], ["M9", 355.150, 33.750], ["M9", 342.350, 78.750], ["M9", 348.750, 78.750], ["M9", 355.150, 78.750], ["M9", 342.350, 123.750], ["M9", 348.750, 123.750], ["M9", 355.150, 123.750], ["M9", 342.350, 168.750], ["M9", 348.750, 168.750], ["M9", 355.150, 168.750], ["M9", 342.350, 213.750], ["M9", 348.750, 213.750], ["M9", 355.150, 213.750], ["M9", 387.350, 33.750], ["M9", 393.750, 33.750], ["M9", 400.150, 33.750], ["M9", 387.350, 78.750], ["M9", 393.750, 78.750], ["M9", 400.150, 78.750], ["M9", 387.350, 123.750], ["M9", 393.750, 123.750], ["M9", 400.150, 123.750], ["M9", 387.350, 168.750], ["M9", 393.750, 168.750], ["M9", 400.150, 168.750], ["M9", 387.350, 213.750], ["M9", 393.750, 213.750], ["M9", 400.150, 213.750]]

# The area engine, hardened once and placed four times, with its own passing
# sign-off on the same GDS, whose power each copy counts
[[macro]]
name = "bru_engine"
lef = "$engine_views/bru_engine.lef"
gds = "$engine_build/6_final/bru_engine.gds"
lib = { slow = "$engine_views/bru_engine_ss.lib", typical = "$engine_views/bru_engine_tt.lib", fast = "$engine_views/bru_engine_ff.lib" }
report = "$engine_report"

# RAMs of the tile and, inside each engine, of the engine; the views are the
# run-time copies without power tables
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/rams/fakeram7_256x256.lib", typical = "build/rams/fakeram7_256x256.lib", fast = "build/rams/fakeram7_256x256.lib" }
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/rams/fakeram7_256x32.lib", typical = "build/rams/fakeram7_256x32.lib", fast = "build/rams/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/rams/fakeram_256x128.lib", typical = "build/rams/fakeram_256x128.lib", fast = "build/rams/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rams/fakeregfile_128x64.lib", typical = "build/rams/fakeregfile_128x64.lib", fast = "build/rams/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan flops are swapped in and stitched in the layout; the RTL already has
# the scan ports, with the top's own scan outputs tied low. Each engine's
# scan outputs leave their ports for a segment of top flops, whose last flop
# drives the port.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, the engines' scan outputs rewired through the top's segments"

# Resets: each is synchronized by two flops in every domain that uses it
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain and rst_n in clk_reg too"

# Register port: request level to the core clock, acknowledge back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_req", "u_reg_bridge.cross_ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

# Address and data are held while the levels cross
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata"]
reason = "held stable from before the request rises until after the acknowledge is seen, and taken only on the synchronized level"

# Read data is loaded before the acknowledge rises and kept across a core reset
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "loaded only in the access cycle, out of core reset, before the acknowledge rises; no reset clears it and the next load waits for the acknowledge to fall, which waits for the request to fall; taken only on the synchronized acknowledge"

# Scan inputs into the engines' chains: in mission mode scan_en is held at 0,
# so no flop of an engine captures them; shift mode times them against clk
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 throughout mission mode, so the engines' scan inputs are never captured there"
