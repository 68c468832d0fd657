Release 1.4 run, 2026-12-27
===========================

The release run took a clean checkout of ``f586686`` with an empty build
folder and ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_RELEASE=--release
    make lp-src
    make signoff-1200 SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make signoff-lp SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make signoff-scan SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make drc-draws-metal SEEDS="1" DRAW_JOBS=3
    make check-drc-windows-metal

``make signoff`` rebuilt release 1.1's five layouts, signed them off with
the release bars and ran the project's own checks, among them the
comparison of the ten DEF and GDS files with release 1.1's sums (12:23 to
13:53 UTC, twelve jobs for each sign-off). The next four commands then ran
side by side from 13:53 UTC, four jobs for each sign-off. Synthesis and
layout ran with four threads, and the sign-off command was 1.6d.

The disk filled at about 14:10 UTC, while those four ran: the 1.2 GHz
tile's route stage could not write its database, the low-power and
balanced-scan tiles' sign-offs could not write their exports, and the
check of the metal change's DRC windows could not write its report. The
steps that had finished before stand: ``make signoff`` with its checks, the
1.2 GHz engine's and the low-power engine's sign-offs, the comparison of
release 1.3's four layouts with their sums (which ``make signoff-lp`` runs
ahead of its sign-offs), the balanced-scan tile's layout (its DEF and GDS
equal those of the record run byte for byte) and the seeded DRC draw. After
the scratch folders of the trials were removed, the stopped steps ran again
in the same checkout and build folder::

    make signoff-tile-1200 SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make checks-1200
    make check-layout-sums-1.2
    make signoff-tile-lp SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make checks-lp
    make signoff-scan SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make check-drc-windows-metal
    make power-split-1.1 power-split-engine-lp power-split-tile-lp
    make port-registers
    make handoff handoff-eco handoff-1200 handoff-lp handoff-scan
    make check-layout-sums-1.1 check-layout-sums-1.2 check-layout-sums-1.3

The first ``make signoff-scan`` of that second pass was stopped by the
kernel for want of memory at 14:48 UTC, while three tile sign-offs ran side
by side. It ran again from 15:00 UTC, with the 1.2 GHz and low-power tile
sign-offs, and ended at 15:44 UTC; ``make handoff-scan``, which the hand-off
command above had stopped at for want of that run's report, ran after it.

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

``bru_tile_lp`` fails one item, mutants, as in release 1.3: 25 of 30 caught
(83.3%, at least 85%), a miss listed in ``signoff/pending`` that the locked
bench cannot mend. Every other item of it passed. The project's own checks
passed on every build: ``make signoff``'s (flat timing, scan links and
floorplan checks of release 1.1's layouts among them), ``make checks-1200``,
``make checks-lp`` and those that ``make signoff-scan`` runs. The seeded
DRC draw of the metal change and ``make check-drc-windows-metal`` passed
(all five windows that the change's wires cross were in a passing draw).

Checksums
---------

``make check-layout-sums-1.1`` (in ``make signoff``, and again after the
hand-off): ``files listed 10, failed 0``. ``make check-layout-sums-1.2``
(after the 1.2 GHz tile was routed again, and after the hand-off): ``files
listed 4, failed 0``. ``make check-layout-sums-1.3`` (in ``make signoff-lp``
ahead of its sign-offs, and after the hand-off): ``files listed 4, failed
0``. The balanced-scan tile's layout, equal to the record run's
(``runs/2026-12-27-balanced-scan.rst``):

======================================= ==================================================================
file                                    SHA-256
======================================= ==================================================================
``bru_tile_scan/bru_tile.def``          ``dc4e7b625b06ea60cb99b66688badb546a17794b94392df20fbd2b1eb760624f``
``bru_tile_scan/bru_tile.gds``          ``2f00961770161dd886bd8464fd51f741eb8fd2b5de21597d21810c6ca3d133ca``
======================================= ==================================================================

The balanced-scan tile against release 1.1
------------------------------------------

The build carries release 1.1's function after the metal change and its
ECO'd engine, so it is set beside ``bru_tile_metal_eco`` from the same run.
Sign-off figures are the release runs'; flat timing and scan links are
``make signoff``'s and ``make signoff-scan``'s; the tree mean and the key
input registers are ``make port-registers`` (release 1.1) and ``make
port-registers-scan``; hold buffers are the power split's groups.

============================================ ====================== ======================
figure                                       ``bru_tile_metal_eco`` ``bru_tile_scan``
============================================ ====================== ======================
longest ``clk`` chain, shift cycles          1,978                  963
chains 0 to 15                               772 each               963 (0 to 6),
                                                                    962 (7 to 15)
chains 16, 17, 18                            1,977, 1,978, 1,978    962 each
chain 19 (``clk_reg``)                       144                    144
setup, hold at sign-off                      +28.1 ps, +7.5 ps      +49.0 ps, +9.1 ps
flat func, SS setup and FF hold              +12.1 ps, +7.4 ps      +19.6 ps, +9.1 ps
flat shift, SS setup and FF hold             +617.3 ps, +7.4 ps     +622.5 ps, +9.1 ps
scan links hold, engine, tile and flat       +9.2, +7.4, +7.4 ps    +9.2, +11.1, +9.2 ps
hold buffers on scan links                   1,311, 0.053 mW        1,020, 0.048 mW
hold buffers on key inputs                   226, 0.046 mW          266, 0.059 mW
key input registers less the mean, SS        -2.6 to +6.5 ps        -0.4 to +13.8 ps
key input registers less the mean, FF        -4.8 to +2.2 ps        -1.8 to +10.0 ps
key inputs' worst setup SS, hold FF          +28.5 ps, +15.0 ps     +84.0 ps, +12.9 ps
tile tree mean, SS and FF                    325.3 ps, 179.6 ps     286.7 ps, 173.6 ps
placed cells                                 28,643                 28,418
power in the workload                        103.24 mW              103.08 mW
static drop                                  1.52%                  1.52%
step cycles, step loop                       7,169, 10              7,169, 10
============================================ ====================== ======================

The balanced-scan tile's worst flat path in mission mode is now a result
input (``res_ready``, +19.6 ps); its key inputs read +20.8 ps of setup at SS
and +38.8 ps of hold at FF flat, at ``key_data[32]`` for setup. Those two
key-input figures come from a scratch copy of ``scripts/flat_timing.tcl``
with a report from the key ports added, run on this checkout's sign-off
outputs after the release run; it is not one of the project's checks. In
release 1.1's tile the key inputs held the worst flat path (+12.1 ps).

Hand-off
--------

``make handoff handoff-eco handoff-1200 handoff-lp handoff-scan`` wrote
eleven folders, and ``sha256sum -c SHA256SUMS`` passed in each.
``build/handoff/bru_tile_scan`` holds 36 files: the tile's
database, DEF, GDS, netlist, parasitics, abstract and three timing views,
both mode constraints, its configuration and limits, the patched interface,
its sign-off report and summary, its flat timing and scan-link reports and
the chain map.

Not run
-------

The seeded DRC draws of the balanced-scan tile (sign-off's one draw samples
a fifth of the windows); power in any other workload or corner; test
pattern generation on the new chain map, which is the tester's.
