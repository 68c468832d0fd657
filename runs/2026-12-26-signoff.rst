Sign-off of both levels after the last RTL check moved, 2026-12-26
==================================================================

This run set closes the gate-level miss of the tile's sign-off, adds the
scan-link timing of design review finding 14, and tries the frozen check of
the ECO'd tile again under ``signoff`` 1.6d. All runs used ``-j 4`` unless
said otherwise, on the layouts of ``runs/2026-12-25-engine-route.rst``,
``runs/2026-12-25-engine-eco.rst``, ``runs/2026-12-25-tile-route.rst`` and
``runs/2026-12-25-tile-eco.rst``, none of which changed.

The change
----------

The last assertion in the engine's RTL (``bru_twiddle``: a table word
written in the cycle that reads its table) fired in the tile's gate-level
runs from an all-ones start, before any reset had arrived, because those
runs simulate the engine as its RTL. It now stands in
``tests/assertions/bru_engine_checks.sv`` as ``bru_twiddle_checks``, bound
into ``bru_twiddle`` by the project's own benches like the engine's other
checks. ``tests/unit/engine/bru_twiddle_collision_tb.sv`` writes lane 3 of
forward word 0 in the cycle of a held forward read, and
``tests/unit/engine/run.sh`` passes only if the check stops it::

    %Error: bru_engine_checks.sv:107: Assertion failed in tw_bad_tb.dut.u_twiddle_checks:
      bru_twiddle: table 0 written and read in one cycle
    run.sh: twiddle checker fires on a collision passed

Synthesis of the engine gave the same netlist (the floorplan stage's stamp,
which hashes the netlist, did not change), so no layout stage of either
engine ran again. The ECO copy applies the patch to the new RTL unchanged,
and ``make equivalence-eco-engine`` proved the ECO'd netlist equal to it
again (``EQUIVALENT (exit 0)``).

Engine sign-offs
----------------

``make signoff-engine SIGNOFF_RECORD=--record`` (its longest check, mutants,
ended after 719 s)::

    PASS  gatesim      20 of 20 items passed, 629 s
    PASS  ir           2 of 2 items passed, 507 s
    figures: synth_cells=18714 ... power_mw=18.889 period_ns=0.909 setup_slack_ns=0.035321 hold_slack_ns=0.01078
    SIGNOFF PASS bru_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff-eco-engine SIGNOFF_RECORD=--record``::

    figures: synth_cells=18442 ... power_mw=19.049 period_ns=0.909 setup_slack_ns=0.037556 hold_slack_ns=0.010947
    SIGNOFF PASS bru_engine_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Both wrote the same figures to ``runs/signoff.csv`` as before. The static
drop of the engine is 0.737% of VDD against a limit of 0.75%, and line and
branch coverage 99.45% (363 of 365) and 99.25% (132 of 133).

Tile sign-offs, first pass
--------------------------

``make signoff-tile SIGNOFF_RECORD=--record`` and ``make signoff-eco-tile
SIGNOFF_RECORD=--record``, side by side (about 45 minutes each; drc, the
longest check, took 2,597 s)::

    FAIL  gatesim      16 of 17 items passed, 772 s
            fail pending/*: nothing fails under the pending row bru_tile:gatesim: remove the row
    PASS  drc          3 of 3 items passed, 2597 s
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bru_tile:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bru_tile (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, faults

    OPEN  frozen       0 of 1 items passed, 28 s
    FAIL  gatesim      16 of 17 items passed, 953 s
            fail pending/*: nothing fails under the pending row bru_tile_eco:gatesim: remove the row
    SIGNOFF FAIL bru_tile_eco (not signed off): 28 passed; failed: gatesim; open: frozen; not applicable: antenna, rebuilt, faults, record

All 16 gate-level runs of both tiles now pass, from every start, and
``runs/signoff.csv`` has its first ``bru_tile`` rows (setup +31.5 ps, hold
+2.1 ps, 102.88 mW, 7,169 step cycles). The three pending rows that had
nothing left to hold were removed.

The frozen check, tried again
-----------------------------

``signoff --only frozen`` on the ECO'd tile under 1.6d still answers
``frozen.start is the final layout itself``: the reassembled DEF is byte
for byte the frozen tile's, because the ECO'd engine keeps the frozen
abstract and no tile cell, pin or wire changed. Giving the frozen ``.odb``
as the start instead fails earlier, since sign-off's reader refuses the
router's database (``incompatible database schema revision 0.139 >
0.129``). The ``tool:`` row stays, and ``make eco-tile``'s own comparison of
the two DEFs (``the reassembled DEF equals the frozen tile's``) stands in.

Scan links with scan enable free
--------------------------------

``make scan-links`` and ``make scan-links-eco`` run ``scripts/scan_links.tcl``
on the final netlists and extracted parasitics of the sign-off runs above,
at SS and FF, with each level's shift constraints less the line that holds
``scan_en`` at 1 (design review finding 14). Slacks are the worst over both
corners:

============ ========== ============ =============== ===============
level        run        scan flops   worst SI hold   worst SI setup
============ ========== ============ =============== ===============
engine       frozen     3,088        +10.8 ps        +2,252 ps
engine       ECO        3,088        +10.9 ps        +2,253 ps
tile         frozen     6,077        +2.1 ps         +2,209 ps
tile         ECO        6,077        +2.1 ps         +2,209 ps
flat         frozen     18,429       +2.1 ps         +2,029 ps
flat         ECO        18,429       +2.1 ps         +2,029 ps
============ ========== ============ =============== ===============

No scan flop was without a clock and no scan input without a hold and a
setup check at any level. The worst hold of the tile and of the flat tile
is the key port's scan link at ``u_key_port.g_row[0].g_lane[0].lane_q[37]``,
the same path as sign-off's worst hold; inside the engine it is
``g_key[2].key[25]``. ``make test-scan-links`` ran the engine with two bad
inputs, and both failed as they must::

    scan_links.tcl: 3088 scan flops; 2881 without a clock, 2962 scan inputs without a hold check, 2962 without a setup check
    scan_links.tcl: FAIL hold -81.233215 ps at g_key[2].key[25]$_DFF_P_/SI

The first disables every clock gate's arcs, as a timer does that passes no
edge through a gate whose test enable is held at 1; the second adds 100 ps
of hold uncertainty. One probe run kept sign-off's ``set_case_analysis 1``
on ``scan_en``: this timer still clocked all 3,088 engine scan flops and
gave the same +10.8 ps, so here the links behind the gates are timed in
sign-off's shift mode as well.

Flat timing and RAM power
-------------------------

``make flat-timing flat-timing-eco`` on the same sign-off folders gave the
figures of the earlier runs: mission mode setup +24.33 ps (ECO +24.31 ps)
at SS and hold +2.10 ps at FF, shift mode setup +617.0 ps and hold +2.10
ps. ``make check-ram-power-engine check-ram-power-tile`` passed with every
RAM within 0.000% of the specification's power.

Timing views of the tile
------------------------

``make views-tile`` and ``make eco-views-tile`` write the tile's abstract
and a Liberty view of each corner, one session a corner with the engine's
view of that corner alone. The clock-to-output of ``res_valid`` at the
smallest load reads 567.1 ps in the slow view and 314.0 ps in the fast one,
so the fast view does not carry the slow delays. ``make handoff`` and
``make handoff-eco`` gathered both levels' files into ``build/handoff/``
(11 files for each engine, 10 for each tile, with checksums).

Tile sign-offs, final pass
--------------------------

With the stale rows gone, ``make signoff-tile`` and ``make
signoff-eco-tile`` were run whole again, side by side and without
``--record``, so that the record check compared their figures with the
rows just written::

    PASS  gatesim      16 of 16 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 2850 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    OPEN  frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN bru_tile_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

========================= =============== ===============
figure                    tile            ECO'd tile
========================= =============== ===============
verdict                   SIGNOFF PASS    SIGNOFF OPEN
setup slack, SS           +31.5 ps        +31.5 ps
hold slack, FF            +2.1 ps         +2.1 ps
power at TT               102.88 mW       103.52 mW
static drop, VDD / VSS    1.51% / 1.24%   1.52% / 1.25%
lines, branches           99.42%, 99.29%  99.42%, 99.29%
mutants, all / control    26/30, 20/20    26/30, 20/20
gate-level runs           16 of 16        16 of 16
bench step cycles         7,169           7,169
========================= =============== ===============

The drc check runs the deck on 207 of the die's 1,035 windows. Two more
draws on the ECO'd tile with ``--only drc --seed 2`` and ``--seed 3``
(``build/signoff/bru_tile_eco.drc_seed2`` and ``.drc_seed3``) ran other
windows; seed 2 passed (``PASS  drc  3 of 3 items passed, 2428 s``). The
seed-3 run was cut off with no result when its machine was shut down;
seed 3 was drawn again on the frozen tile in
``runs/2026-12-26-rebuild.rst``.

Open or not checked
-------------------

* The ECO'd tile's frozen check cannot run (a ``tool:`` row, above).
* The drc draws together still leave windows of the tile unchecked; no
  run covered the whole die.
* The worst hold of both tiles, +2.1 ps at the key port's scan links, is
  thin; it passes at sign-off, flat and in the scan-link check.
* Power and drop rest on typical-only RAM views and are estimates.
