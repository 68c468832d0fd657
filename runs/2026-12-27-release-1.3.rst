Release 1.3 run, 2026-12-27
===========================

The release run took a clean checkout of ``ec32330`` with an empty build
folder and ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_RELEASE=--release
    make lp-src
    make signoff-1200 SIGNOFF_JOBS=6 SIGNOFF_RELEASE=--release
    make signoff-lp SIGNOFF_JOBS=6 SIGNOFF_RELEASE=--release
    make drc-draws-metal SEEDS="1" DRAW_JOBS=3
    make check-drc-windows-metal
    make handoff handoff-eco handoff-1200 handoff-lp
    make port-registers
    make checks-lp
    make power-split-1.1 power-split-engine-lp power-split-tile-lp
    make handoff-lp

``make signoff`` rebuilt release 1.1's five layouts, signed them off with
the release bars and ran the project's own checks, among them the
comparison of the five layouts' DEF and GDS with release 1.1's sums (07:24
to 08:47 UTC, twelve jobs for each sign-off). ``make signoff-1200``, ``make
signoff-lp`` and the seeded DRC draw of the metal change then ran side by
side (08:47 to 09:40 UTC, six jobs for each sign-off and three for the
draw): ``signoff-1200`` rebuilt the 1.2 GHz grade, signed it off, ran its
checks and compared its two layouts' DEF and GDS with release 1.2's sums;
``signoff-lp`` built the low-power engine and tile from RTL to GDS and
signed both off, and stopped at the tile's failure (below). The hand-off and
``make port-registers`` on release 1.1's tile after the metal change (the
release 1.1 column below) ran next (09:40 to 09:42 UTC), and the last three
commands, which ``signoff-lp`` had not reached, ran by hand in the same
checkout and build folder (09:46 to 09:49 UTC). Synthesis and layout ran
with four threads. The sign-off command was 1.6d, and each run's record
check compared its figures with ``runs/signoff.csv`` of that commit, whose
low-power rows the record runs of ``runs/2026-12-27-power-recovery.rst``
had written.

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
    SIGNOFF PASS bru_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bru_tile_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

``bru_tile_lp`` failed one item, ``mutants all``: 83.333% (at least 85),
25 of 30 caught, 2 others proved equivalent; the control draw caught 20 of
20. The miss stands in ``signoff/pending``, which turns a run without the
release bars to SIGNOFF OPEN (the record runs); under the release bars
nothing may be open, so the run fails. Every other item of the tile passed,
the record check among them (every main figure equal to its row).

``make signoff-lp`` stopped at that failure, before the project's checks and
the power split, and ``make handoff-lp`` then stopped for want of the flat
timing reports. ``make checks-lp``, ``make power-split-1.1
power-split-engine-lp power-split-tile-lp`` and ``make handoff-lp``, run by
hand next in the same checkout and build folder, all passed. ``make
signoff-lp`` runs its checks only after both sign-offs pass, so with the
tile's miss it needs those three commands after it.

The project's own checks
------------------------

All passed. On release 1.1, in ``make signoff``: flat timing +12.3 / +7.4 ps
(func, SS setup and FF hold), +12.1 / +7.4 ps after the ECO and after the
metal change, scan links +9.2 ps (engine) and +7.4 ps (tile and flat), as in
the release 1.1 and 1.2 runs. On the grade, in ``make signoff-1200``: flat
timing func +6.8 / +3.0 ps and shift +533.5 / +3.0 ps, scan links +13.8 ps
(engine) and +3.0 ps (tile and flat), step loop 10 cycles, SLVT 0.00%
(engine) and 0.01% (tile), as in the release 1.2 run.

On the low-power build, ``make checks-lp``: flat timing func +7.00 ps setup
(SS) and +8.65 ps hold (FF), shift +635.8 / +8.65 ps; scan links +9.8 ps
(engine), +10.3 ps (tile) and +9.8 ps (flat); SLVT 0.00% at both levels
(no SLVT cell); step loop 10 cycles; the power rule in 11 of 11 runs at
0.909 ns; both floorplan checks with the spares; the RAM power of both
levels within 1% of the specification's; scan shift through every chain
with no miss and outputs known after reset on the RTL and the netlists;
the port registers (below).

Released layouts
----------------

``make check-layout-sums-1.1``, in ``make signoff``, found every DEF and
GDS of release 1.1's five layouts equal to the sums of the release 1.1
record (``check_layout_sums: files listed 10, failed 0``), and ``make
check-layout-sums-1.2``, in ``make signoff-1200``, every DEF and GDS of
release 1.2's two layouts equal to the sums of the release 1.2 record
(``check_layout_sums: files listed 4, failed 0``)::

    check_layout_sums: PASS build/bru_engine/6_final/bru_engine.def: 63872a22...1c843, listed 63872a22...1c843
    ...
    check_layout_sums: PASS build/eco_metal/bru_tile/6_final/bru_tile.gds: 2f90f901...c5c12, listed 2f90f901...c5c12
    check_layout_sums: files listed 10, failed 0
    check_layout_sums: PASS build/bru_engine_1200/6_final/bru_engine.def: 5f37b7e6...0ad6adc, listed 5f37b7e6...0ad6adc
    ...
    check_layout_sums: PASS build/bru_tile_1200/6_final/bru_tile.gds: a95b7648...a935c8, listed a95b7648...a935c8
    check_layout_sums: files listed 4, failed 0

Releases 1.1's and 1.2's sign-off figures also equal those of the release
1.2 run.

The low-power build against release 1.1
---------------------------------------

The build carries release 1.1's function with the engine ECO and status bit
3 in its base layers, so it is set beside release 1.1's ECO'd engine
(``bru_engine_eco``) and its tile after the metal change
(``bru_tile_metal_eco``), both from this run. Power is sign-off's, in its
workload at the typical corner; cell counts are sign-off's (cells at
synthesis, placed cells) and the power split's (clock buffers, hold cells by
group); the tree means and the port registers' arrivals are ``make
port-registers`` on sign-off's netlists and parasitics.

============================================== ========================= =========================
figure                                         release 1.1               low-power build
============================================== ========================= =========================
engine verdict, release bars                   SIGNOFF PASS              SIGNOFF PASS
engine power (goal 18.40 mW)                   19.05 mW                  17.85 mW
engine internal, switching, leakage            7.16, 5.88, 0.008 mW      6.57, 5.27, 0.007 mW
engine clock, sequential, combinational        2.09, 4.50, 6.18 mW       2.03, 4.44, 5.18 mW
engine setup (SS), hold (FF)                   +30.7, +9.2 ps            +16.2, +9.8 ps
engine static drop                             0.666%                    0.669%
engine cells at synthesis, placed              18,487, 21,543            18,487, 21,233
engine clock buffers                           295                       448
engine hold buffers: key, RAM, scan, other     188, 40, 278, 305         183, 50, 299, 295
engine clock insertion (SS), skew              235.3 ps, 18.8 ps         247.1 ps, 15.6 ps
tile verdict, release bars                     SIGNOFF PASS              SIGNOFF FAIL (mutants)
tile power (goal 100.1 mW)                     103.24 mW                 97.82 mW
top's logic power (RAMs and engines aside)     10.25 mW                  9.60 mW
tile internal, switching, leakage              6.70, 4.32, 0.010 mW      6.13, 4.30, 0.013 mW
tile clock, sequential, combinational          2.95, 5.28, 2.02 mW       2.95, 4.66, 1.98 mW
tile setup (SS), hold (FF)                     +28.1, +7.5 ps            +20.8, +8.7 ps
tile static drop                               1.52%                     1.42%
top cells at synthesis, placed                 22,322, 28,643            22,745, 29,515
top clock buffers, clock gates                 597, 43                   576, 60
top hold buffers: key, RAM, scan, other        226, 22, 1,311, 450       304, 31, 1,000, 276
tile clock insertion (SS), skew                325.5 ps, 35.9 ps         288.1 ps, 53.9 ps
tile tree mean, SS and FF (row 24)             325.3, 179.6 ps           288.0, 176.2 ps
key input registers less the mean, SS          -2.6 to +6.5 ps           -0.2 to +6.6 ps
key input registers less the mean, FF          -4.8 to +2.2 ps           -0.4 to +8.2 ps
buffers on the key inputs                      292                       373
flat timing, func, SS setup, FF hold           +12.1, +7.4 ps            +7.0, +8.6 ps
flat timing, shift, SS setup, FF hold          +617.3, +7.4 ps           +635.8, +8.6 ps
scan links, hold, engine / tile / flat         +9.2 / +7.4 / +7.4 ps     +9.8 / +10.3 / +9.8 ps
mutants, tile, full and control draws          86.7%, 100%               83.3%, 100%
step cycles, step loop                         7,169, 10 cycles          7,169, 10 cycles
============================================== ========================= =========================

The clock insertion and skew are sign-off's (the mean arrival at SS and the
skew it reports); the tile's tree mean is ``make port-registers``, the
measure of the specification's section "Power recovery". The low-power
tile's skew at SS is 18 ps wider than release 1.1's; sign-off's clock checks
passed. Its key inputs' flat setup, +7.0 ps at ``key_data[36]``, is the
build's thinnest margin: an earlier capture clock leaves an input path less
time.

Power by class of cell (``make power-split-1.1``, ``make
power-split-engine-lp`` and ``make power-split-tile-lp``, from the two runs'
per-instance power), in mW, largest change first:

================================ ========= ========= ======== ================
engine class                     1.1       low-power change   cells 1.1, now
================================ ========= ========= ======== ================
multipliers and reductions       3.575     2.903     -0.672   9,271, 8,849
data path, other                 2.539     2.225     -0.314   8,028, 7,971
RAM pins                         0.272     0.203     -0.069   6, 6
flip-flops                       4.500     4.438     -0.062   3,103, 3,103
clock buffers                    1.848     1.791     -0.057   295, 448
hold buffers, scan links         0.043     0.032     -0.011   278, 299
hold buffers, key inputs         0.016     0.006     -0.010   188, 183
clock gates                      0.247     0.238     -0.009   35, 35
hold buffers, other              0.012     0.009     -0.003   305, 295
hold buffers, RAM inputs         0.001     0.001     0.000    40, 50
engine in all                    19.05     17.85     -1.21
================================ ========= ========= ======== ================

================================ ========= ========= ======== ================
top class                        1.1       low-power change   cells 1.1, now
================================ ========= ========= ======== ================
flip-flops                       5.279     4.662     -0.617   6,133, 6,133
RAM pins                         0.783     0.844     +0.061   12, 12
multipliers and reductions       0.550     0.523     -0.027   8,711, 9,143
hold buffers, other              0.061     0.039     -0.022   450, 276
hold buffers, scan links         0.053     0.036     -0.017   1,311, 1,000
hold buffers, key inputs         0.046     0.061     +0.015   226, 304
clock gates                      0.049     0.062     +0.013   43, 60
data path, other                 1.313     1.322     +0.009   11,150, 11,992
clock buffers                    2.898     2.891     -0.007   597, 576
hold buffers, RAM inputs         0.001     0.001     0.000    22, 31
top's logic                      10.25     9.60      -0.65
four engines                     76.21     71.38     -4.82
tile in all                      103.24    97.82     -5.41
================================ ========= ========= ======== ================

The RAM pins row is the switching at the RAMs' pins, which sign-off counts
with the RAMs, so the logic totals (12.78 and 11.64 mW in the engine, 10.25
and 9.60 mW in the top) leave it out. The engine saved most in its multipliers and the rest of its data path, by
the denser placement, the workload-priced placement and the downsizing after
routing; the top in its flip-flops, by the 17 clock gates of its patch. The
tile's total fell mostly with its four engines.

Checksums
---------

The low-power build's layouts, which equal those of the record runs of
``runs/2026-12-27-power-recovery.rst`` byte for byte:

======================================= ==================================================================
file                                    SHA-256
======================================= ==================================================================
``bru_engine_lp/bru_engine.def``        ``ef34502b0f341617a0ea64746a18ffc06db7b2efed853dce9fdfc3c16db0d403``
``bru_engine_lp/bru_engine.gds``        ``9d1ef31e3cd90ee23abf5cae1c2921c0d6f3c84e698d964a55e9cb336a46dd1a``
``bru_tile_lp/bru_tile.def``            ``237614d50f0402e73c4286e9f5e2a19c0be1d807172c32e402caf5283b57b2c0``
``bru_tile_lp/bru_tile.gds``            ``d360a4d501601e5471e2fce1c38ef7623f0a8beb6a347ef1c78f5c4261353d20``
======================================= ==================================================================

Hand-off
--------

``make handoff handoff-eco handoff-1200`` and then ``make handoff-lp`` wrote
ten folders, and ``sha256sum -c SHA256SUMS`` passed in each: release 1.1's
``bru_engine`` (17 files), ``bru_tile`` (16), ``bru_engine_eco`` (18),
``bru_tile_eco`` (17), ``bru_tile_metal_eco`` (34) and ``flat`` (37), the
grade's ``bru_engine_1200`` (17) and ``bru_tile_1200`` (34), and the
low-power build's ``bru_engine_lp`` (17) and ``bru_tile_lp`` (34, with the
build's flat timing and scan-link reports and its sign-off report, whose
verdict is FAIL). The seeded DRC draw of the metal change (``--seed 1``)
passed, and ``make check-drc-windows-metal`` found each of the five windows
that its new wires cross in a passing draw.

What stays open
---------------

* ``bru_tile_lp`` is not signed off. Its mutant score on the patched copy is
  83.3% (25 of 30 caught in the full draw, at least 85%), listed in
  ``signoff/pending``: the build's top patch changed the tile's part of
  sign-off's draw; four survivors also survive in release 1.1's tile, the
  fifth (an engine bank RAM's read enable held at 1) changes only power, and
  the bench is locked, so no test can be added. Under the release bars a
  pending item still fails the run.
* The engine's setup at sign-off is +16.2 ps and the tile's +20.8 ps, above
  the 10 ps that recovery keeps; the flat key-input setup is +7.0 ps, the
  thinnest margin of the build.

What was not run
----------------

* DRC ran on a fifth of each die's windows in each draw (36 of 132 at the
  engine, 207 of 1,035 at the tile); the low-power layouts had one draw
  each, and no seeded draw.
* The RAMs are black boxes in DRC and LVS, and their typical-only views
  make power, static drop and RAM-path timing estimates.
* The power of the build was judged in sign-off's workload alone; no other
  workload and no corner but the typical one was run for power.
* Nothing else of ``doc/verification.rst``, "What sign-off leaves out",
  was run.
