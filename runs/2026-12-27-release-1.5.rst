Release 1.5 run, 2026-12-27
===========================

The release run took a clean checkout of ``13e10c0`` with an empty build
folder and ran, from 17:54 UTC::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_RELEASE=--release
    make lp-src

and then two sequences side by side from 18:45 UTC, four jobs for each
sign-off, so that at most two tile sign-offs ran at once::

    make signoff-scan SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make signoff-area SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release

    make signoff-1200 SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make signoff-lp SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make checks-lp
    make power-split-engine-lp power-split-tile-lp
    make drc-draws-metal SEEDS="1" DRAW_JOBS=3
    make check-drc-windows-metal

and after both::

    make port-registers
    make handoff handoff-eco handoff-1200 handoff-lp handoff-scan handoff-area
    make check-layout-sums-1.1 check-layout-sums-1.2 check-layout-sums-1.3 check-layout-sums-1.4

The commits after ``13e10c0`` add run records, documents and a check of
this release's own sums (``make check-layout-sums-1.5``); no flow script,
setting, constraint, bench or configuration changed. Synthesis and layout
ran with four threads, and the sign-off command was
1.6d. ``make signoff`` ended at 18:45 UTC, ``make signoff-scan`` at 19:20,
``make signoff-1200`` at 19:29, ``make signoff-area`` at 20:01 and ``make
signoff-lp`` at 20:13 (stopped by the low-power tile's failed sign-off, as
planned); the DRC draw, the windows check, the port registers, the
hand-offs and the sums were done at 20:44 UTC. The run finished in one pass,
with no step stopped for want of disk or memory; 24 GB of disk were free at
its end.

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
    SIGNOFF PASS bru_tile_scan: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_area: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_area: 31 passed; not applicable: antenna, rebuilt, faults

``bru_tile_lp`` fails one item, mutants, as in releases 1.3 and 1.4: 25 of
30 caught (83.3%, at least 85%), a miss listed in ``signoff/pending`` that
the locked bench cannot mend. Every other item of it passed, and ``make
signoff-lp`` stopped there, so its own checks and power split ran by hand
(the two commands after it above). Every other configuration passed every
item, and the project's own checks passed on every build: ``make
signoff``'s, those that ``make signoff-1200``, ``make signoff-scan`` and
``make signoff-area`` run, and ``make checks-lp``.

Checksums
---------

``make check-layout-sums-1.1`` gave "files listed 10, failed 0" in ``make
signoff``, ``check-layout-sums-1.2`` "files listed 4, failed 0" in ``make
signoff-1200``, ``check-layout-sums-1.3`` "files listed 4, failed 0" in
``make signoff-lp`` ahead of its sign-offs, and ``check-layout-sums-1.4``
"files listed 2, failed 0" in ``make signoff-scan`` ahead of its sign-off.
After the hand-off the four checks ran again, with the same results. The
seeded DRC draw of the metal change (seed 1) passed, and ``make
check-drc-windows-metal`` passed: all five windows that the change's wires
cross were in a passing draw. All thirteen hand-off folders passed
``sha256sum -c``; ``build/handoff/bru_engine_area`` holds 17 files and
``build/handoff/bru_tile_area`` 36.

The area build's four layout files, which equal those of the record runs
(*Area build, 2026-12-27*) byte for byte, are listed in
``runs/release-1.5-layouts.sha256``:

====================================== ====================================================================
file                                   SHA-256
====================================== ====================================================================
``bru_engine_area/bru_engine.def``     ``3138f71049f7ac0d4a6b21042079da3e70b466899b6e8c3b3ce2f94cbdacd8c3``
``bru_engine_area/bru_engine.gds``     ``6eaf14d2026337fdb7edb9fc12db24a3e0e8790cc45095dcda217fb7236fe847``
``bru_tile_area/bru_tile.def``         ``e8ea02fb499c01f293c567965f25eb3384adce0cd2674e6e13a94ad2502d039e``
``bru_tile_area/bru_tile.gds``         ``f2061a9f8e82f77146b497dc07c252de71abaf53cb47e8e3e1aba91498a6ad50``
====================================== ====================================================================

Before and after
----------------

The area build against release 1.1's ECO'd engine and release 1.4's tile,
all from this run. Flat timing, scan links and the tree mean come from
``make signoff-area`` and ``make signoff-scan`` (``build/checks_area``,
``build/checks_scan``), and the power split from the same targets.

======================================= ======================= ======================= ======================= =======================
figure                                  ``bru_engine_eco``      ``bru_engine_area``     ``bru_tile_scan``       ``bru_tile_area``
======================================= ======================= ======================= ======================= =======================
sign-off                                SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
die                                     117.342 x 106.920 um    99.144 x 106.920 um     450 x 225 um            405 x 225 um
die area                                12,546.2 um2            10,600.5 um2            101,250 um2             91,125 um2
starting utilization                    54%                     63.8%                   n/a                     n/a
placed cells                            21,543                  22,130                  28,418                  29,024
setup at sign-off, SS                   +30.7 ps                +39.6 ps                +49.0 ps                +39.9 ps
hold at sign-off, FF                    +9.2 ps                 +12.3 ps                +9.1 ps                 +2.5 ps
flat timing, func, SS setup, FF hold    n/a                     n/a                     +19.6, +9.1 ps          +37.8, +5.6 ps
flat timing, shift, SS setup, FF hold   n/a                     n/a                     +622.5, +9.1 ps         +616.3, +5.6 ps
flat key inputs, SS setup, FF hold      n/a                     n/a                     +20.8, +38.8 ps         +37.8, +41.7 ps
tile tree mean, SS and FF               n/a                     n/a                     286.7, 173.6 ps         242.7, 149.0 ps
static drop, VDD and VSS                0.67%, 0.51%            0.35%, 0.30%            1.52%, 1.25%            1.44%, 1.10%
power, workload                         19.05 mW                19.50 mW                103.08 mW               104.97 mW
hold buffers, scan links                278, 0.043 mW           463, 0.068 mW           1,020, 0.048 mW         1,091, 0.051 mW
hold buffers, key inputs                188, 0.016 mW           174, 0.015 mW           266, 0.059 mW           156, 0.035 mW
hold buffers, RAM inputs                40, 0.001 mW            111, 0.002 mW           22, 0.000 mW            567, 0.054 mW
hold buffers, other                     305, 0.012 mW           413, 0.022 mW           356, 0.020 mW           441, 0.051 mW
scan links, hold, engine, tile, flat    n/a                     n/a                     +9.2, +11.1, +9.2 ps    +12.3, +10.5, +10.5 ps
step cycles, step loop                  n/a                     n/a                     7,169, 10               7,169, 10
longest ``clk`` chain                   772                     772                     963                     963
SLVT share                              0%                      0%                      0%                      0%
======================================= ======================= ======================= ======================= =======================

Not run
-------

* Seeded DRC draws of the area build's layouts: its tile's sign-off ran the
  deck on 189 of the die's 943 windows, as every build's one draw samples a
  part of them.
* Power in other workloads or corners, and test pattern generation.
* A layout of the accelerator's floorplan with 405 um tiles.
* A larger key input hold trim margin in the released tile: a trial with
  16 ps gave +9.3 ps of hold at sign-off and +18.0 ps of flat key-input
  setup (*Area build, 2026-12-27*) and is not part of the release.
