Release 1.0 run, 2026-12-26
===========================

The release run took a clean checkout of ``8bed767`` with an empty build
folder and ran::

    make signoff SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release
    make handoff handoff-eco

``make signoff`` built both levels from RTL to GDS, applied the engine ECO
and reassembled the tile around it, ran the four sign-offs with the release
bars, under which nothing may be open, and then the project's own checks
(11:23 to 13:20 UTC, about 116 minutes with the handoff at 13:26, four threads for the router, synthesis and every
sign-off). The sign-off command was 1.6d. Each run's record check compared
its figures with ``runs/signoff.csv`` of that commit, which the record run
of ``runs/2026-12-26-closure.rst`` had written.

Verdicts
--------

::

    SIGNOFF PASS bru_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report has ``"release": true``. The ECO'd netlist was proved equal to
the patched RTL (``Verdict: EQUIVALENT (exit 0)``). The reassembly printed
``the reassembled DEF equals the frozen tile's, so no cell, pin or wire
changed``, and the ECO'd tile's frozen check, which starts from the frozen
netlist, passed its four items. Every record check passed (14 of 14 at
each engine, 18 of 18 at each tile). DRC ran on its sample of windows::

    PASS  drc          3 of 3 items passed, 2565 s
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
            note: 257988 markers lie in 15 rules that stock blocks break too, and are not judged

Figures
-------

================================ ================ ================ ================ ================
figure                           engine           tile             ECO'd engine     ECO'd tile
================================ ================ ================ ================ ================
setup slack, SS                  +30.7 ps         +31.1 ps         +30.8 ps         +31.1 ps
hold slack, FF                   +10.2 ps         +5.2 ps          +11.3 ps         +5.2 ps
static drop                      0.689%           1.502%           0.689%           1.517%
power                            18.85 mW         102.36 mW        19.04 mW         103.10 mW
line and branch coverage         99.45, 99.25%    99.42, 99.29%    99.45, 99.25%    99.42, 99.29%
mutants caught, all, control     28/30, 18/20     26/30, 20/20     28/30, 18/20     26/30, 20/20
cells at synthesis               18,725           22,285           18,487           22,285
placed cells                     21,448           28,096           21,715           28,096
die                              12,546.2 um2     101,250 um2      12,546.2 um2     101,250 um2
step cycles                                       7,169                             7,169
================================ ================ ================ ================ ================

The engine's survivors are the four power-only mutants that ``make
check-power-engine`` catches (``doc/verification.rst``). The tile's are the
accumulator's read-out bank enable, a butterfly's ``multiply_valid`` stuck
at 1, the twiddle fetch flag without its reset, and engine 3's output
subtractor branch, each worked through in ``doc/verification.rst``. The
ECO added 1,129 cells to the engine and removed 862, which the frozen
check held to the final correction's cone, and changed no cell of the
tile. The tile's scan stitch delayed
1,785 links between clock gates.

Own checks
----------

``make signoff-checks`` passed every check:

* flat timing of the tile with each engine's own parasitics, func: +29.15
  ps setup at SS and +5.18 ps hold at FF, the same after the ECO; shift:
  +629.9 ps and +5.18 ps;
* scan links with ``scan_en`` free at SS and FF: hold +10.2 ps in the
  engine (ECO +11.3 ps) and +5.4 ps at the tile and flat, over 3,088, 6,077
  and 18,429 scan flops, none without a clock or a check;
* the engine floorplan check (54.0% starting utilization, the frozen 2,153
  sites) and the tile floorplan check on both tile DEFs (2.000 aspect ratio,
  channels of 10.776 um, 0 failed);
* the engine power rule, 11 of 11 runs;
* step loop 10 cycles (at most 12); SLVT 0% at both levels; every RAM's
  power within 1% of the specification's; scan shift through every chain;
  outputs known after reset on the RTL and the netlists.

Hand-off
--------

``make handoff handoff-eco`` wrote five folders, and ``sha256sum -c
SHA256SUMS`` passed in each: ``bru_engine`` (17 files), ``bru_tile`` (16),
``bru_engine_eco`` (18), ``bru_tile_eco`` (17) and ``flat`` (37). The
layouts' checksums:

=================================== ==================================================================
file                                SHA-256
=================================== ==================================================================
``bru_engine/bru_engine.def``       ``05cb70e005bd2d975274bdb449eb2b65a0372e560dc3c9dd3a2dd618007dbd60``
``bru_engine/bru_engine.gds``       ``43d74741261b96cb147344b0acf853e4a8563ee8d33b7b2b4996a6fd65f8b49f``
``bru_tile/bru_tile.def``           ``86263ae7576073db03128be9332cb025f6b53c8fac162954e8f6ca86a24fd011``
``bru_tile/bru_tile.gds``           ``12c2bf41a7b87df727fd2510857060f70b571851bb715f74a22c2a8851ddf3dc``
``bru_engine_eco/bru_engine.def``   ``bde80acc8d1b61a7ca48b06c98a8751a31681669aed8c94a0832fb0163296319``
``bru_engine_eco/bru_engine.gds``   ``bd8b2c5e738b5a2925de2f78630525ccdd26dab45b544d35ff7d225162279ef5``
``bru_tile_eco/bru_tile.def``       ``86263ae7576073db03128be9332cb025f6b53c8fac162954e8f6ca86a24fd011``
``bru_tile_eco/bru_tile.gds``       ``79aeed13ad785adc8f7a2ee0eebe3d7b61497c840a07f1c37cf2e921e99f4151``
=================================== ==================================================================

The two tile DEFs are the same file. A later clean-checkout run of ``c75584e`` gave the same verdicts, figures, DEF checksums and tile GDS checksums, but other checksums for both engine GDS files, because the engine's stream wrote the date and time into the library header while the tile's merge wrote none. From release 1.1 every GDS is written without time stamps (``scripts/merge_gds.py``), so its checksums repeat; the two engine GDS checksums above cannot be reproduced. The layout pictures in ``doc/images``
were drawn from this build by ``make picture-tile picture-engine``.

What was not run
----------------

* DRC ran on a fifth of each die's windows (36 of 132 at the engine, 207
  of 1,035 at the tile), as the command does on every run; no further
  draw was run on these layouts.
* The RAMs are black boxes in DRC and LVS, and their typical-only views
  make power, static drop and RAM-path timing estimates.
* The sign-off bench carries no power watch, so the power rule was checked
  by the project's run only, on the RTL.
* Nothing else of ``doc/verification.rst``, "What sign-off leaves out",
  was run.
