Release 1.1 run, 2026-12-26
===========================

The release run took a clean checkout of ``714ca37`` with an empty build
folder and ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_RELEASE=--release
    make drc-draws-metal SEEDS="1" DRAW_JOBS=10
    make check-drc-windows-metal
    make handoff handoff-eco

``make signoff`` built both levels from RTL to GDS with the spare cells,
applied the engine ECO, reassembled the tile around it, made the metal-only
change of the status register on the reassembled tile, ran the five
sign-offs with the release bars, under which nothing may be open, and then
the project's own checks (17:51 to 18:51 UTC, four threads for synthesis and
layout and twelve for each sign-off). The sign-off command was 1.6d. Each
run's record check compared its figures with ``runs/signoff.csv`` of that
commit, which the record run of ``runs/2026-12-26-spares.rst`` had written.

Verdicts
--------

::

    SIGNOFF PASS bru_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_tile_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report has ``"release": true``. The ECO'd engine's netlist was proved
equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``), and the
reassembly printed ``the reassembled DEF equals the frozen tile's, so no
cell, pin or wire changed``. The metal change's sign-off proved its final
netlist equal to the patched tile's synthesis (100 of 100 outputs, 6,077 of
6,077 registers' next states), and its frozen check passed 20 of 20 items
against the ECO'd tile's final DEF::

    ports, base_layers, pins, pin_order, outline, clock_tree: 0 changes
    layer/V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

Figures
-------

=============================== ============== ============== ============== ============== ==============
figure                          engine         tile           ECO'd engine   ECO'd tile     metal change
=============================== ============== ============== ============== ============== ==============
setup slack, SS                 +24.7 ps       +27.7 ps       +30.7 ps       +27.7 ps       +28.1 ps
hold slack, FF                  +9.2 ps        +7.5 ps        +9.2 ps        +7.5 ps        +7.5 ps
static drop                     0.666%         1.505%         0.666%         1.518%         1.518%
power                           18.88 mW       102.55 mW      19.05 mW       103.24 mW      103.24 mW
line and branch coverage        99.45, 99.25%  99.42, 99.29%  99.45, 99.25%  99.42, 99.29%  99.42, 99.29%
mutants caught, all, control    28/30, 18/20   26/30, 20/20   28/30, 18/20   26/30, 20/20   26/30, 20/20
cells at synthesis              18,725         22,168         18,487         22,168         22,322
placed cells                    21,138         27,982         21,363         27,982         27,982
spare cells                     180            661            180            661            661
die                             12,546.2 um2   101,250 um2    12,546.2 um2   101,250 um2    101,250 um2
step cycles                                    7,169                         7,169          7,169
=============================== ============== ============== ============== ============== ==============

The metal change's cells at synthesis are those of the patched RTL's own
synthesis, against which its equivalence is judged; its layout keeps the
ECO'd tile's cells. Its mutants are drawn from the patched RTL and are the
tile's four survivors of ``doc/verification.rst``.

Metal change
------------

``make eco-metal`` took ``spare_g29_nand2_0``, ``spare_g29_nor2_0`` and
``spare_g29_ao22``::

    find_fix.py: old and new D differ in 62 of 4096 vectors
    find_fix.py: group g29, 16.3 um from u_reg_bridge.core_rdata[3]$_SDFFE_PP0P_: spare_g29_ao22, spare_g29_nand2_0, spare_g29_nor2_0
    find_fix.py: select = NOR2(_09412_, _09433_), error = NAND2(_05975_, _05976_)
    wires.py: 257200 router markers, 4 of them on changed nets, all between a branch and its net
    wires.py: spliced the routes of 9 nets into build/eco_metal/bru_tile/4_splice/bru_tile.def

The fix's wires and vias are on M1 (pin access), V1, M2, V2 and M3. Every
layer and cut from V3 up was held, and found unchanged by the frozen check.
The final DEF differs from the ECO'd tile's only in the entries of those nine
nets: everything before the NETS section is the same text, and the other
30,140 net entries are the same, wires on M1 to M3 included.

The new wires cross five DRC windows of 10 x 9.783 um (column, row from the
die's origin). Each was in two passing draws: the release run's own draw
(no seed) and the seeded run below, and no window was left undrawn.

======== ====================== =========================================
window   place, um              passing draws
======== ====================== =========================================
(21, 6)  210.0, 58.70           release run; seed 1
(22, 6)  220.0, 58.70           release run; seed 1
(22, 7)  220.0, 68.48           release run; seed 1
(23, 6)  230.0, 58.70           release run; seed 1
(23, 7)  230.0, 68.48           release run; seed 1
======== ====================== =========================================

Own checks
----------

``make signoff-checks`` passed every check:

* flat timing of the tile with each engine's own parasitics, func: +12.28
  ps setup at SS and +7.45 ps hold at FF; after the engine ECO and after the
  metal change +12.08 ps and +7.45 ps; shift: +617.3 ps and +7.45 ps at all
  three;
* scan links with ``scan_en`` free at SS and FF: hold +9.19 ps in the engine
  (the same after the ECO) and +7.45 ps at the tile and flat in all three
  tile layouts, over 3,088, 6,077 and 18,429 scan flops, none without a clock
  or a check;
* the engine floorplan check (54.0% starting utilization, the frozen 2,153
  sites) and the spare check of both engine layouts: 15 groups, 180 cells,
  the worst cell 23.88 um from a group, every flop on the tree;
* the tile floorplan check of all three tile layouts (2.000 aspect ratio,
  channels of 10.776 um, 0 failed): 55 groups, 661 cells, one in the register
  strip with a ``clk_reg`` flop, the worst cell 23.70 um from a group; on the
  metal change's layout the three spares that it uses are named and the
  other 658 found tied and open;
* the scan chain check: 3,088 and 18,429 scan flops on the chains, and the
  15 engine and 116 tile spare flops listed by name as off the chains;
* the engine power rule, 11 of 11 runs;
* step loop 10 cycles (at most 12); SLVT 0% at both levels; every RAM's
  power within 1% of the specification's; scan shift through every chain;
  outputs known after reset on the RTL and the netlists.

Hand-off
--------

``make handoff handoff-eco`` wrote six folders, and ``sha256sum -c
SHA256SUMS`` passed in each: ``bru_engine`` (17 files), ``bru_tile`` (16),
``bru_engine_eco`` (18), ``bru_tile_eco`` (17), ``bru_tile_metal_eco`` (34)
and ``flat`` (37). The metal change's folder holds its views, the patched
interface, the change's plan and used spares, its DRC windows and its own
flat and scan-link reports. Every GDS is written without time stamps, so a
rebuild gives the same checksums; the record build of
``runs/2026-12-26-spares.rst`` gave every DEF and GDS below byte for byte.
The layouts' checksums:

======================================= ==================================================================
file                                    SHA-256
======================================= ==================================================================
``bru_engine/bru_engine.def``           ``63872a225d53ff02162806b688ecf0df59b9e962b5b51ce7a04a963f517c1843``
``bru_engine/bru_engine.gds``           ``02a4121b8b80a32bb49b5f71d576665e4c0e4be6bc5e11385f3f10ed21b70f02``
``bru_tile/bru_tile.def``               ``e5e0742ae88c8038cd1614cacc948c515e1ae965b83bd53f115db46f9fdee5cb``
``bru_tile/bru_tile.gds``               ``d7354be3a0545ff884a9bee5dfc8fa205a8bfe1e34be50637e6d4ab8f90dbcda``
``bru_engine_eco/bru_engine.def``       ``af23bbbc007d259a21bec7bba60b2a8b5d00e11c0df4051a8fc0dd257a55c42b``
``bru_engine_eco/bru_engine.gds``       ``43b7a0b0e960f710b8cdf7452237ea27e48a7d07da23f69561684553c316b34a``
``bru_tile_eco/bru_tile.def``           ``e5e0742ae88c8038cd1614cacc948c515e1ae965b83bd53f115db46f9fdee5cb``
``bru_tile_eco/bru_tile.gds``           ``19757c37eacd9c6bdf715d6e58981a4576e14427b0677ca895b40b824c5b9357``
``bru_tile_metal_eco/bru_tile.def``     ``3c2feec090d606ae685d5eed1311652803d4dc70d31f72566bf60059217da4fb``
``bru_tile_metal_eco/bru_tile.gds``     ``2f90f9019c69d256a96078828422a7866583a69bbe343ccb6944036364cd5c12``
======================================= ==================================================================

The two tile DEFs before the metal change are the same file. The layout
pictures in ``doc/images`` were drawn from this build by ``make picture-tile
picture-engine``.

What was not run
----------------

* DRC ran on a fifth of each die's windows (36 of 132 at the engine, 207 of
  1,035 at the tile), as the command does on every run; the only further
  draw was the seeded one of the metal change above (``--seed 1``, 731 s).
* The RAMs are black boxes in DRC and LVS, and their typical-only views
  make power, static drop and RAM-path timing estimates.
* The sign-off bench carries no power watch, so the power rule was checked
  by the project's run only, on the RTL.
* No bench drives the spare cells; they are held by the floorplan and scan
  chain checks.
* Nothing else of ``doc/verification.rst``, "What sign-off leaves out",
  was run.
