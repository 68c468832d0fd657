Rebuild of both levels from the committed files, 2026-12-26
============================================================

The machine that ran ``runs/2026-12-26-signoff.rst`` was replaced, and the
build folder on the new one started empty. ``make signoff SIGNOFF_JOBS=4``
at commit ``5db0197`` rebuilt both levels from RTL to GDS, the engine ECO
and the reassembled tile, and ran the four sign-offs and the project's own
checks in turn (04:53 to 06:20 UTC, about 87 minutes; the router, synthesis
and every sign-off ran at four threads).

Layouts
-------

The final DEFs are the same, byte for byte, as those signed off before:

=================================== ==============================================
file                                SHA-256
=================================== ==============================================
engine ``6_final/bru_engine.def``   ``d297a24a08ad6538982ba07ec9f3ae9583e40bc4c3688eae1810a69115b006e5``
engine ``6_final/bru_engine.gds``   ``443474e36e987d8bd7dc759ce1165ec453a058133b71506009dbe285555c1aa4``
ECO'd engine ``bru_engine.def``     ``cbbf33da174516930c6350a68476714f0656e2da2f3f926c6c535ef27fba0431``
tile ``6_final/bru_tile.def``       ``d1f9d132b0cc5121cd1d7bdb423dbacb895fa5e7071d61ed914817fb658a50aa``
tile ``6_final/bru_tile.gds``       ``56ed95f0e5130c59d6be83ee74722bb28e8c6a64fd9edc7d29ea3371edca9316``
ECO'd tile ``bru_tile.gds``         ``df8c73d6005f5262aed3cc95cd385f0a43572b44fcf2a99732dad523b86bb0ac``
=================================== ==============================================

The engine and tile DEF checksums match the ones taken on the old machine
(of which only the engine's and the tile's DEF were written down); the
GDS and ECO checksums above are the first on record.

Sign-off
--------

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
and found them all equal (14 of 14 at the engine, 18 of 18 at the tile)::

    SIGNOFF PASS bru_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN bru_tile_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

The ECO'd netlist was proved equal to the patched RTL again
(``Verdict: EQUIVALENT (exit 0)``). The frozen check of the ECO'd tile gave
the same answer as before, ``frozen.start is the final layout itself``,
while ``make eco-tile`` printed ``the reassembled DEF equals the frozen
tile's``; its ``tool:`` row in ``signoff/pending`` stays.

In the tile's run, drc took 2,023 s and mutants 1,694 s. The four
survivors of the tile's mutant draw (26 of 30 caught) are the ones that
``doc/verification.rst`` works through.

Own checks
----------

``make signoff-checks`` passed every check, with the figures of the earlier
record: flat timing func +24.33 ps setup (SS) and +2.10 ps hold (FF), ECO
+24.31 ps; shift +617.0 ps and +2.10 ps; scan links at SS and FF with
``scan_en`` free, hold +10.8 ps in the engine (ECO +10.9 ps) and +2.1 ps at
the tile and flat, over 3,088, 6,077 and 18,429 scan flops, none without a
clock or a check; each RAM's power within 1% of the specification's; the
engine floorplan check.

A further DRC draw
------------------

While the ECO sign-offs ran, ``signoff run signoff/bru_tile.toml ... --only
drc --seed 3 --out build/signoff/bru_tile.drc_seed3`` drew another 207 of
the tile's 1,035 windows on the frozen tile (1,334 s)::

    PASS  drc          3 of 3 items passed, 1334 s
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others

Together with the default draw and the seed-2 draw on the ECO'd tile, three
samples of 207 windows have passed; no run has covered every window.
