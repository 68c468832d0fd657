Balanced scan chains, 2026-12-27
================================

This record covers the first builds of ``bru_tile_scan``, the 1.1 GHz tile
built again with its ``clk`` chains balanced (``make signoff-scan``, the
specification's section "Scan chain balance"). Every build used release
1.1's ECO'd engine and the metal change's patched sources as ``make
signoff`` builds them, four layout threads and sign-off 1.6d. Trials were
built into folders of their own (``make gds-tile-scan
SCAN_TILE_BUILD=build/trials/NAME SCAN_TILE_SETTINGS=FILE``) from the first
build's placement, and judged at the clock tree by the layout flow's figures
and after routing by ``signoff run signoff/bru_tile_scan.toml --only timing
-D tile_build=...``, ``make port-registers-scan`` and ``make
flat-timing-scan`` on that run's folder.

The stitch
----------

The first placement stitched the chains as planned, and the released path of
the stitch script was held to release 1.1: its tile placed again with the
changed script gave the same floorplan and placement DEF byte for byte.
From the placement log::

    scan_stitch.tcl: 18285 flops on clk in 19 chains of 962 or 963, 5933 of them the top's
    scan_stitch.tcl: chain 0 on clk, u_engine0 chain 0 and 191 top flops, 0 links between clock gates delayed, ...
    scan_stitch.tcl: chain 7 on clk, u_engine1 chain 3 and 190 top flops, 10 links between clock gates delayed, ...
    scan_stitch.tcl: chain 16 on clk, 962 flops, 456 links between clock gates delayed, ...
    scan_stitch.tcl: chain 19 on clk_reg, 144 flops, 0 links between clock gates delayed, ...

With release 1.1's clock settings the tree stage added 1,168 hold cells,
against 735 in a control build of the same netlist with the released
stitch and 672 in release 1.1. A probe of the hold chains' ends put 682 of
them on scan inputs (436 in the control): 206 in the segments and 478 in
chains 16 to 18, whose leftover flops change clock gate at 40% of their
links against 30% before. The tree was also later than release 1.1's at the
tree stage (register mean at FF 195.8 ps against 188.8 ps).

The clock tree and the key inputs
---------------------------------

The rebuild's RVT tree came out later than release 1.1's at both corners,
and the flat timing's key inputs depend on the tree. The flat timing counts
their budget from the mean clock arrival of all registers, the engines'
among them (371.8 ps at SS in every build here, 369.5 ps in release 1.1),
while sign-off counts it from the top's own mean, so an earlier top tree
costs the key inputs flat setup.

===== ================================================= ================ =============== =========== ===============
trial clock tree, key inputs                            tree mean SS, FF setup, hold     key hold FF flat func setup
===== ================================================= ================ =============== =========== ===============
A     LVT buffers                                       286.7, 173.6 ps  +28.9, +5.8 ps  +25.0 ps    -33.6 ps
D     LVT, key inputs padded again after routing in LVT 286.7, 173.6 ps  +49.0, +9.1 ps  +26.2 ps    -10.8 ps
F     RVT, as D                                         338.9, 185.1 ps  +47.5, +10.3 ps +21.6 ps    +23.4 ps
G     RVT with an LVT root, as D                        327.9, 187.0 ps  +38.5, +5.2 ps  +19.8 ps    +26.0 ps
H     as D, every key hold buffer taken out first       286.7, 173.6 ps  +47.2, +9.1 ps  +26.9 ps    -15.6 ps
I     as F, the same                                    338.9, 185.1 ps  +43.8, +10.3 ps +23.6 ps    +21.5 ps
K12   D, key hold trimmed to 12 ps                      286.7, 173.6 ps  +49.0, +9.1 ps  +16.7 ps    +10.6 ps
K8    D, key hold trimmed to 8 ps                       286.7, 173.6 ps  +49.0, +9.1 ps  +12.9 ps    +19.6 ps
===== ================================================= ================ =============== =========== ===============

Setup, hold and key hold are sign-off's; the tree mean is ``make
port-registers``'s.

Release 1.1 read 325.3 and 179.6 ps, +28.1 and +7.5 ps at sign-off, +15.0 ps
of key hold and +12.1 ps flat. At the tree stage four more RVT variants were
read and routed none, because each left the FF mean later than release 1.1's
at that stage (188.8 ps): RVT 352.5 / 195.8 ps (SS / FF), RVT with the clock
gates moved to their registers 336.1 / 194.2 ps, that with an LVT root
351.8 / 203.2 ps, and RVT with BUFx16f among the tree's buffers
343.7 / 199.2 ps. An LVT tree delayed at its root to an aim of 320 ps at SS
read 327.5 / 203.8 ps. So no RVT tree met the rule at FF, and the LVT tree
met it with room but left the key inputs short in the flat timing.

The key inputs carried some 20 ps more hold at FF than they need in every
build: sign-off read +20 to +27 ps on them, while the repairs pad to 5 ps
past the hold uncertainty. The padding is sized on estimated wires, at the
tree stage, on the global routes and after routing, where the repair's new
nets have no extracted parasitics yet. In trial D the repair after routing
found 18 ends short and added 286 cells; the flow's own view of the final
routes then read +20.8 ps on ``key_data[18]`` (both corners loaded) and
+24.5 ps with the fast corner alone, and sign-off +25.7 ps. Taking every
hold buffer out before that repair (trial H) made it worse, because the
repair then padded all 65 inputs on the same estimates.

The fix is a route stage of the build's own (``flow/tile/key_trim.tcl``):
on the extracted routes it reads each key input's hold path at FF and takes
back hold buffers from the register's end while the slack left stays above
8 ps, then routes the joined nets again and extracts once more. In the kept
build it took back 82 buffers (881 ps at FF over the 65 inputs), sign-off's
key hold fell from +26.2 to +12.9 ps and the flat setup rose from -10.8 to
+19.6 ps. The stage reads the setting ``key_input_hold_trim``, empty in
every released build, where it does nothing.

The record run
--------------

The kept build, ``balanced_scan/tile.tcl`` at ``e5afd37`` (equal byte for
byte to trial K8), ran ``make signoff-tile-scan SIGNOFF_RECORD=--record``
with ten jobs (11:53 to 12:19 UTC), which wrote the build's rows of
``runs/signoff.csv``, and then ``make checks-scan`` and ``make
power-split-tile-scan``, all of which passed::

    SIGNOFF PASS bru_tile_scan: 30 passed; not applicable: antenna, rebuilt, faults, record
    check_tile_floorplan: PASS chains 0 to 18 balanced within two flops: 962 to 963 flops, 1 apart (chain 0 longest, chain 7 shortest)
    bru_tile_scan_tb: PASS, every chain shifts its length with its inversion
    flat_timing.tcl: PASS mode func with extracted parasitics
    flat_timing.tcl: PASS mode shift with extracted parasitics
    scan_links.tcl: PASS level tile
    scan_links.tcl: PASS level flat

============================================ ====================== ======================
figure                                       release 1.1,           balanced-scan build
                                             ``bru_tile_metal_eco``
============================================ ====================== ======================
longest ``clk`` chain, shift cycles          1,978                  963
chain lengths                                16 x 772, 1,977,       7 x 963, 12 x 962,
                                             2 x 1,978, 144         144
setup, hold at sign-off                      +28.1 ps, +7.5 ps      +49.0 ps, +9.1 ps
flat func setup SS, hold FF                  +12.1 ps, +7.4 ps      +19.6 ps, +9.1 ps
flat shift setup SS                          +617.3 ps              +622.5 ps
scan links hold, engine, tile and flat       +9.2, +7.4, +7.4 ps    +9.2, +11.1, +9.2 ps
hold buffers on scan links, count and power  1,311, 0.053 mW        1,020, 0.048 mW
hold buffers on key inputs                   226, 0.046 mW          266, 0.059 mW
tile tree mean, SS and FF                    325.3 ps, 179.6 ps     286.7 ps, 173.6 ps
clock skew at SS                             35.9 ps                31.4 ps
placed cells                                 28,643                 28,418
power in the workload                        103.24 mW              103.08 mW
top's logic power                            10.25 mW               10.06 mW
clock buffers, count and power               597, 2.90 mW           526, 2.75 mW
static drop                                  1.52%                  1.52%
mutants caught                               86.7%                  86.7%
step cycles                                  7,169                  7,169
============================================ ====================== ======================

Release 1.1's column comes from its sign-off and check reports (the metal
change's flat timing and scan links) in the same build folder, which held
release 1.1's layouts byte for byte. The release run
(``runs/2026-12-27-release-1.4.rst``) gives both columns again from one
checkout.

Not run or not met here: the seeded DRC draws of this layout (sign-off's one
draw samples a fifth of the windows); power in any other workload or corner.
The hold buffers that the tree stage added on the segments' links were
counted only by a probe of the tree-stage database, not by the power split,
which reads the final netlist.
