Release 1.2 run, 2026-12-26
===========================

The release run took a clean checkout of ``915dae0`` with an empty build
folder and ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_RELEASE=--release
    make signoff-1200 SIGNOFF_JOBS=11 SIGNOFF_RELEASE=--release
    make drc-draws-metal SEEDS="1" DRAW_JOBS=3
    make check-drc-windows-metal
    make handoff handoff-eco handoff-1200

``make signoff`` rebuilt release 1.1's five layouts and signed them off with
the release bars, then ran the project's own checks, among them the
comparison of the five layouts' DEF and GDS with release 1.1's sums
(22:15 to 23:27 UTC, twelve jobs for each sign-off). ``make signoff-1200`` then built the 1.2 GHz grade's engine and
tile from RTL to GDS, signed both off with the release bars and ran the
project's own checks on them (23:27 to 23:59 UTC, eleven jobs). The seeded DRC draw of the metal
change, which its hand-off folder needs, ran beside it with three jobs.
Synthesis and layout ran with four threads. The sign-off command was 1.6d,
and each run's record check compared its figures with ``runs/signoff.csv``
of that commit, whose grade rows the record runs of
``runs/2026-12-26-grade-1200.rst`` had written.

Verdicts
--------

::

    SIGNOFF PASS bru_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_tile_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_1200: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed in both makes: on release 1.1, flat timing +12.3 / +7.4 ps
(func, SS setup and FF hold), +12.1 / +7.4 ps after the ECO and after the
metal change, scan links +9.2 ps (engine) and +7.4 ps (tile and flat), the
same as the release 1.1 run; on the grade, flat timing func +6.8 / +3.0 ps
and shift +533.5 / +3.0 ps, scan links +13.8 ps (engine) and +3.0 ps (tile
and flat), step loop 10 cycles, SLVT 0.00% (engine) and 0.01% (tile, 3
cells), both floorplan checks with the spares, RAM power within 1% of
2.182 and 1.091 mW, the power rule in 11 of 11 runs at 0.833 ns, scan shift
through every chain and outputs known after reset on the RTL and the
netlists.

Release 1.1 layouts
-------------------

``make check-layout-sums-1.1``, in ``make signoff``, found every DEF and
GDS of the five 1.1 layouts equal to the sums of the release 1.1 record::

    check_layout_sums: PASS build/bru_engine/6_final/bru_engine.def: 63872a22...1c843, listed 63872a22...1c843
    ...
    check_layout_sums: PASS build/eco_metal/bru_tile/6_final/bru_tile.gds: 2f90f901...c5c12, listed 2f90f901...c5c12
    check_layout_sums: files listed 10, failed 0

The 1.1 sign-offs' figures also equal the release 1.1 run's.

The 1.2 GHz grade against release 1.1
-------------------------------------

The grade carries release 1.1's function with the engine ECO and status bit
3 in its base layers, so it is set beside release 1.1's ECO'd engine
(``bru_engine_eco``) and its tile after the metal change
(``bru_tile_metal_eco``), from the release 1.1 run.

=========================================== ====================== ======================
figure                                      1.2 GHz grade          release 1.1
=========================================== ====================== ======================
core clock                                  0.833 ns               0.909 ns
engine setup slack, SS                      +19.0 ps               +30.7 ps
engine hold slack, FF                       +13.8 ps               +9.2 ps
engine static drop                          0.359%                 0.666%
engine power                                21.02 mW               19.05 mW
engine SLVT share                           0.00%                  0%
engine cells at synthesis                   19,036                 18,487
engine placed cells                         22,134                 21,543
engine hold cells (tree and route stages)   895                    788
engine clock latency, skew                  245 ps, 19.5 ps        235 ps, 18.8 ps
tile setup slack, SS                        +13.4 ps               +28.1 ps
tile hold slack, FF                         +1.4 ps                +7.5 ps
tile static drop                            1.675%                 1.518%
tile power, workload                        114.0 mW               103.2 mW
tile SLVT share                             0.01% (3 cells)        0%
top's cells at synthesis                    23,447                 22,322
tile placed cells                           32,638                 28,643
tile hold cells (tree, route and repair     2,867                  1,917
after routing)
tile registers' mean clock arrival, SS, FF  365.0 ps, 205.3 ps     325.3 ps, 179.6 ps
key input registers less the mean, SS       +3.0 to +6.7 ps        -2.6 to +6.5 ps
key input registers less the mean, FF       -1.5 to +4.7 ps        -4.8 to +2.2 ps
ciphertext input registers, SS; FF          -3.7 to +6.1; -3.8 to  -8.9 to -2.1; -6.5 to
                                            +3.6 ps                +0.4 ps
result output registers, SS; FF             -10.5 to -1.7; -4.5    -2.7 to -0.5; -5.8 to
                                            to -2.5 ps             -2.9 ps
buffers on the key inputs                   334                    292
flat timing, func, SS setup, FF hold        +6.8 ps, +3.0 ps       +12.1 ps, +7.4 ps
scan links, hold, engine and tile           +13.8 ps, +3.0 ps      +9.2 ps, +7.4 ps
step cycles, step time                      7,169, 5.97 us         7,169, 6.52 us
step loop                                   10 cycles              10 cycles
=========================================== ====================== ======================

The hold cells are the layout flow's counts at each stage; the port
registers' arrivals and buffers are from ``make port-registers`` and ``make
port-registers-1200``. The grade's tile setup and hold on the key inputs are
its thinnest margins, and ``runs/2026-12-26-grade-1200.rst`` lists each key
input register before and after.

Checksums
---------

The grade's layouts, which equal those of the record build of
``runs/2026-12-26-grade-1200.rst`` byte for byte:

======================================= ==================================================================
file                                    SHA-256
======================================= ==================================================================
``bru_engine_1200/bru_engine.def``      ``5f37b7e66e784f4bf67d5ff06bbe7c28210c1d0349ea23acaadccc64c0ad6adc``
``bru_engine_1200/bru_engine.gds``      ``c0b9d62b44120800bfbb3ae0019ee685bdcd8aac12f58c5c47a29ee6b5a0bb9b``
``bru_tile_1200/bru_tile.def``          ``fa2002e770eafcde2730f8a4575a548de75d1818010286565be552c1dab65b35``
``bru_tile_1200/bru_tile.gds``          ``a95b764886e8ad94d3bfc1b52b236878a0aa1bc7670279145fc6c11ae1a935c8``
======================================= ==================================================================


Hand-off
--------

``make handoff handoff-eco handoff-1200`` wrote eight folders, and
``sha256sum -c SHA256SUMS`` passed in each: release 1.1's ``bru_engine``
(17 files), ``bru_tile`` (16), ``bru_engine_eco`` (18), ``bru_tile_eco``
(17), ``bru_tile_metal_eco`` (34) and ``flat`` (37), and the grade's
``bru_engine_1200`` (17, with its port budgets at 0.833 ns) and
``bru_tile_1200`` (34, with the grade's flat timing and scan-link reports).
The seeded DRC draw of the metal change (``--seed 1``) passed, and ``make
check-drc-windows-metal`` found each of the five windows that its new wires
cross in a passing draw, as in the release 1.1 run.

What was not run
----------------

* DRC ran on a fifth of each die's windows in each draw (36 of 132 at the
  engine, 207 of 1,035 at the tile); the grade's layouts had one draw each,
  and no seeded draw.
* The RAMs are black boxes in DRC and LVS, and their typical-only views
  make power, static drop and RAM-path timing estimates.
* The sign-off bench carries no power watch, so the power rule was checked
  by the project's run on the RTL only.
* The load per net behind the fanout limit of 47 was not measured again on
  the grade's layouts.
* Nothing else of ``doc/verification.rst``, "What sign-off leaves out",
  was run.
