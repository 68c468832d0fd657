Release 1.6 run, second pass, 2026-12-28
========================================

The second release run of release 1.6 took a clean checkout of ``4b4eac5``
with an empty build folder, four threads for each layout and four jobs for
each sign-off, and ran from 17:57 UTC::

    make gds-engine gds-tile eco-engine eco-tile eco-metal
    make lp-src
    make grade-src-1200

and then, side by side from 18:03 UTC::

    make signoff SIGNOFF_RELEASE=--release
    make signoff-1200 SIGNOFF_RELEASE=--release
    make signoff-lp SIGNOFF_RELEASE=--release
    make gds-tile-scan; make gds-engine-area gds-tile-area

``make signoff-lp`` stopped, as planned, at the low-power tile's failed
sign-off (its listed mutant miss), and was followed by ``make checks-lp``,
``make power-split-engine-lp power-split-tile-lp`` and ``make
drc-draws-metal SEEDS="1" DRAW_JOBS=3``.

What departed from the plan, in order:

* 18:25: the kernel stopped the 1.2 GHz tile's sign-off for want of memory
  (its main process held 13.5 GB) while three tile sign-offs ran at once.
  The 1.2 GHz engine's sign-off had passed. From 19:00, once the low-power
  tile's sign-off had ended, the rest ran by the rules that ``make
  signoff-1200`` runs after the engine's sign-off: ``make
  signoff-tile-1200 SIGNOFF_RELEASE=--release``, ``make checks-1200`` and
  ``make check-engine-sums-1.2``.
* 18:51: so that no more than two tile sign-offs ran at once, the balanced
  scan and area builds ran by the rules of ``make signoff-scan`` and ``make
  signoff-area`` split into their steps, in this order: ``make
  check-engine-sums-1.5``, ``make signoff-engine-area`` (from 18:51),
  ``make signoff-tile-scan`` (from 19:43, after the 1.2 GHz tile's),
  ``make signoff-tile-area`` (from 20:20), and, after ``make signoff``'s
  metal change, ``make checks-scan``, ``make power-split-1.1
  power-split-tile-scan``, ``make checks-area`` and ``make
  power-split-engine-area power-split-tile-area
  POWER_SPLIT_TILE_BEFORE=build/checks_scan/power_split/bru_tile_scan.tsv``.
  Every layout had been built before (``make gds-tile-scan``, ``make
  gds-engine-area gds-tile-area``).
* 19:38: ``make check-drc-windows-metal`` ran before the metal change's
  sign-off had written its report and failed on the missing file; it ran
  again at 20:26, after ``make signoff``, and failed: the change's new wires
  cross 11 windows, and seed 1's draw and the full sign-off's left 4 of them
  undrawn. ``make drc-draws-metal SEEDS="2 3 4" DRAW_JOBS=3`` followed.

After the sign-offs, from 21:01 UTC: ``make port-registers``, ``make
picture-1200 picture-lp picture-scan picture-area``, ``make handoff
handoff-eco handoff-1200 handoff-lp handoff-scan handoff-area`` and ``make
check-engine-sums-1.1 check-engine-sums-1.2 check-engine-sums-1.3
check-engine-sums-1.5``. No step was stopped for want of disk. The sign-off
command was 1.6d.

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
    SIGNOFF PASS bru_engine_area: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_scan: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_tile_area: 31 passed; not applicable: antenna, rebuilt, faults

``bru_tile_lp`` fails one item, mutants: 25 of 30 caught, listed in
``signoff/pending``. Every other configuration passed every item, the
record check included.

Figures
-------

======================== =============== =========== ========== ================ =========== ========== ============
configuration            verdict         setup, SS   hold, FF   drop, VDD, VSS   power       cell area  wire length
======================== =============== =========== ========== ================ =========== ========== ============
``bru_engine``           PASS            +24.7 ps    +9.2 ps    0.67%, 0.51%     18.88 mW    3201.3 um2 151,907 um
``bru_tile``             PASS            +23.0 ps    +2.5 ps    1.50%, 1.24%     102.62 mW   4512.0 um2 396,282 um
``bru_engine_eco``       PASS            +30.7 ps    +9.2 ps    0.67%, 0.51%     19.05 mW    3230.0 um2 154,583 um
``bru_tile_eco``         PASS            +23.0 ps    +2.5 ps    1.52%, 1.25%     103.31 mW   4512.0 um2 396,282 um
``bru_tile_metal_eco``   PASS            +23.0 ps    +2.5 ps    1.52%, 1.25%     103.31 mW   4512.0 um2 396,517 um
``bru_engine_1200``      PASS            +19.0 ps    +13.8 ps   0.36%, 0.36%     21.02 mW    3274.0 um2 155,471 um
``bru_tile_1200``        PASS            +17.2 ps    +5.4 ps    1.68%, 1.38%     113.97 mW   4741.8 um2 406,995 um
``bru_engine_lp``        PASS            +16.2 ps    +9.8 ps    0.67%, 0.36%     17.85 mW    3019.6 um2 135,605 um
``bru_tile_lp``          FAIL, mutants   +22.2 ps    +4.5 ps    1.42%, 1.17%     97.72 mW    4565.9 um2 413,505 um
``bru_tile_scan``        PASS            +43.5 ps    +6.6 ps    1.52%, 1.25%     103.22 mW   4572.6 um2 410,823 um
``bru_engine_area``      PASS            +39.6 ps    +12.3 ps   0.35%, 0.30%     19.50 mW    3278.2 um2 146,214 um
``bru_tile_area``        PASS            +35.9 ps    +8.3 ps    1.44%, 1.10%     104.97 mW   4453.0 um2 385,508 um
======================== =============== =========== ========== ================ =========== ========== ============

Own checks
----------

Every own check that ``make signoff``, ``make checks-1200``, ``make
checks-lp``, ``make checks-scan`` and ``make checks-area`` run passed: step
loop 10 cycles, outputs known after reset on the RTL and the netlists, scan
shift through every chain, the floorplan and spare checks, RAM power within
1%, SLVT 0.00% in the 1.2 GHz and low-power builds, scan links at the
engine, tile and flat levels, and the chain maps. Flat timing, func mode:

============================== =============== ============= ================== =================
tile                           setup, SS       hold, FF      key input setup    key input hold
============================== =============== ============= ================== =================
``bru_tile``                   +22.2 ps        +8.1 ps       +63.2 ps           +9.1 ps
``bru_tile_eco``               +22.2 ps        +8.1 ps       +63.1 ps           +9.2 ps
``bru_tile_metal_eco``         +22.2 ps        +8.1 ps       +63.1 ps           +9.2 ps
``bru_tile_1200``              +4.7 ps         +5.4 ps       +4.7 ps            +20.7 ps
``bru_tile_lp``                +16.1 ps        +5.4 ps       +26.1 ps           +36.2 ps
``bru_tile_scan``              +8.2 ps         +4.5 ps       +8.2 ps            +45.9 ps
``bru_tile_area``              +15.3 ps        +9.4 ps       +15.3 ps           +50.5 ps
============================== =============== ============= ================== =================

Shift mode passed on every tile. The power splits of the low-power, scan
and area builds were written (``build/checks_*/power_split``).

Checksums and hand-offs
-----------------------

``make check-engine-sums-1.1``, ``-1.2``, ``-1.3`` and ``-1.5`` each gave
"files listed 4" or "files listed 2", "failed 0", inside the sign-off
rules and again at the end. The 1.1 GHz tile, its ECO and metal change, and
the balanced-scan and area tiles have the DEFs of the first release 1.6 run
and of the area tile's rebuild (``bc4bb04d``, ``7b649626``, ``b6bace0e``,
``e63c9ae8``). The low-power tile's DEF (``c82b50b8``) differs from the
first run's (``7a52c63f``), which was built before the last route step
buffered input ports: that step put one buffer after ``res_ready``. The
1.2 GHz tile's DEF is trial C's (``c83c8542``,
``runs/2026-12-28-grade-1200-flat.rst``). The fourteen tile DEF and GDS
files are listed in ``runs/release-1.6-layouts.sha256``; ``make
check-layout-sums-1.6`` gave "files listed 14, failed 0" on this run's
build, and ``make test-layout-sums-1.6`` showed it failing on a DEF with one
byte changed. All thirteen hand-off folders passed ``sha256sum -c``.

DRC windows of the metal change
-------------------------------

``make check-drc-windows-metal`` passed once the seeded draws of seeds 11
and 16 had passed. The change's new wires cross 11 windows of the DRC grid.

In the release run's first session the full sign-off's draw and the seeded
draws of seeds 1 (19:02 to 19:38 UTC) and 2, 3 and 4 (20:32 to 21:08) all
passed; between them they drew 10 of the 11 windows, and window (21, 4) at
210.0, 39.13 um was in none, so the check failed::

    drc_windows.py: window (21, 4) at 210.0, 39.13 um: UNDRAWN
    drc_windows.py: FAIL 1 of 11 windows with new wires were in no passing draw

Draws of seeds 5 to 10 (``DRAW_JOBS=2``) ran from 21:11 to 21:44 and were
stopped unfinished, about 40% through each.

The draws went on from 22:37 UTC, in a new checkout of ``4b4eac5`` on the
same build folder, whose metal change DEF is still ``7b649626`` (each
draw's report lists it among its inputs). A draw writes its windows' GDS
files in its first four minutes, and ``drc_windows.py``'s window finder,
run on those files, gave each draw's windows with new wires:

=========== ======================================================== =========================
seed        windows with new wires (column, row)                     draw
=========== ======================================================== =========================
5           (21, 1), (21, 7), (22, 1), (22, 6), (22, 7)              stopped at 21:44
6           (21, 1), (21, 6), (21, 7), (22, 6), (22, 7)              stopped at 21:44
7           (21, 0), (21, 6), (21, 7), (22, 1), (22, 7)              stopped at 21:44
8           (21, 0), (21, 6), (21, 7), (22, 1), (22, 6), (22, 7)     stopped at 21:44
9           (21, 0), (21, 1), (21, 2), (21, 5), (21, 6), (21, 7),    stopped at 21:44
            (22, 1), (22, 6), (22, 7)
10          (21, 0), (21, 1), (21, 3), (21, 6), (21, 7), (22, 6),    stopped at 21:44
            (22, 7)
11          (21, 0), (21, 4), (21, 6), (21, 7), (22, 1), (22, 7)     passed
12          (21, 0), (21, 1), (21, 7), (22, 1), (22, 6), (22, 7)     stopped at 22:44
13          (21, 2), (21, 6), (21, 7), (22, 1), (22, 6), (22, 7)     stopped at 22:44
14          (21, 0), (21, 1), (21, 6), (21, 7), (22, 1), (22, 6),    stopped at 22:44
            (22, 7)
15          (21, 0), (21, 6), (21, 7), (22, 1), (22, 6), (22, 7)     stopped at 22:44
16          (21, 0), (21, 1), (21, 4), (21, 5), (21, 7), (22, 1),    passed
            (22, 7)
=========== ======================================================== =========================

Seeds 11 to 16 started at 22:37 (``make drc-draws-metal SEEDS=N
DRAW_JOBS=2``, one make a seed); at 22:44 the draws of seeds 12 to 15,
which held no undrawn window, were stopped, and at 22:46 those of seeds 11
and 16 were stopped and started again with ``DRAW_JOBS=6`` to use the freed
cores. Both passed at 23:05; from their logs (``build/eco_metal/drc_11.log``
and ``drc_16.log``)::

    PASS  drc          3 of 3 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1133 s

The stopped draws' folders, which hold no report, were moved out of the
build's sign-off folder, since the check reads every seeded draw's folder
and fails on a folder without a report. ``make check-drc-windows-metal`` at
23:08::

    drc_windows.py: build/signoff/bru_tile_metal_eco.drc_11: drc pass, 165 windows, of which 6 hold new wires: (21, 0), (21, 4), (21, 6), (21, 7), (22, 1), (22, 7)
    drc_windows.py: build/signoff/bru_tile_metal_eco.drc_16: drc pass, 168 windows, of which 7 hold new wires: (21, 0), (21, 1), (21, 4), (21, 5), (21, 7), (22, 1), (22, 7)
    drc_windows.py: window (21, 3) at 210.0, 29.35 um: build/signoff/bru_tile_metal_eco.drc_3
    drc_windows.py: window (21, 4) at 210.0, 39.13 um: build/signoff/bru_tile_metal_eco.drc_11, build/signoff/bru_tile_metal_eco.drc_16
    drc_windows.py: PASS all 11 windows with new wires were in a passing draw

Window (21, 3) is in one passing draw (seed 3), window (21, 4) in two,
every other window with new wires in at least two. ``make handoff-eco`` then
wrote the metal change's hand-off folder again with this ``drc_windows.json``;
all thirteen hand-off folders pass ``sha256sum -c``, and the tile layouts
still match ``runs/release-1.6-layouts.sha256`` (14 files, 0 failed).
