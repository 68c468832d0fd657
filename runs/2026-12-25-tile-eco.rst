Tile after the engine ECO, 2026-12-25
=====================================

The tile was reassembled with the engine of
``runs/2026-12-25-engine-eco.rst``, whose products of exactly q now leave as
0, in all four places. The stage is ``eco/tile.tcl`` (``make eco-tile``), the
sign-off ``make signoff-eco-tile`` and the flat timing ``make
flat-timing-eco``. The start is the frozen tile's final database of
``runs/2026-12-25-tile-route.rst``, as the committed flow builds it. The tile's
own RTL is unchanged, and only the engine's RTL is the patched copy in
``build/eco/src``. The flow's figures are at SS for setup and at FF for hold,
against the flow's constraints, and paths through the RAMs rest on
typical-only views, so those figures are estimates.

Patched copy
------------

The engine's bank and schedule assertions moved into the checkers of
``tests/assertions`` after the engine ECO was signed off, so the copy in
``build/eco/src`` no longer matched the committed RTL. Its unit benches also
bind those checkers now, and the copy did not hold them. ``eco/eco.mk`` now
copies ``tests/assertions`` too. ``make eco-engine equivalence-eco-engine``
then rebuilt the copy. Synthesis gave the same netlist (same checksum), so
the ECO'd engine's DEF, GDS and views stayed as they were, and the checker
proved its final netlist equal to the refreshed patched RTL. The ECO'd
engine's whole sign-off was run again on that RTL, because the tile's levels
check compares the block's RTL with its own run::

    SIGNOFF PASS bru_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

``make eco-cases-tile`` regenerates the tile's cases from the patched model
in the copy. All 19 files equal the committed ones, so the tile's bench and
cases serve the ECO unchanged.

Reassembly
----------

The stage first checks that the ECO'd engine's abstract equals the one that
the frozen tile was built with. It then reads the frozen final database with
the ECO'd engine's timing views, extracts the routes and times them at both
corners. Repair runs only where a slack falls below ``ECO_TILE_MARGIN`` (0
ps) or a slew, load or fanout limit is broken, and then with every frozen
cell dont-touch and locked. Nothing failed, so nothing was repaired::

    tile.tcl: reassembled: setup 30.2 ps, hold 4.7 ps, 0 slew, load or fanout misses
    eco-tile: the reassembled DEF equals the frozen tile's, so no cell, pin or wire changed

The DEF, the netlist and the parasitics equal the frozen tile's byte for
byte. The GDS is the tile's own merge, with the ECO'd engine's GDS in the
cell of the four instances. The same stage with the frozen engine's views
gives the left column:

================================= ============= =============
figure                            frozen views  ECO'd views
================================= ============= =============
setup SS, WNS / TNS               +30.2 / 0 ps  +30.2 / 0 ps
hold FF, WNS / TNS                +4.7 / 0 ps   +4.7 / 0 ps
engine ports, setup SS            +68.3 ps      +68.4 ps
engine ports, hold FF             +28.4 ps      +28.6 ps
engine registers against their    0.0 to +2.6   -0.2 to +2.4
port registers, SS                ps            ps
the same, FF                      +13.8 to      +13.6 to
                                  +15.6 ps      +15.5 ps
cells, repaired cells             29,493, 0     29,493, 0
================================= ============= =============

The engine port rows are the worst paths through any engine pin. The repair
was tried once on a scratch copy with a margin of 6 ps, above the frozen
hold of 4.7 ps. It added three hold buffers, rerouted six nets with no router
violation, moved no frozen cell and reached +6.1 ps, and its ``frozen.toml``
listed the buffers and the three flops on their new nets.

Sign-off
--------

The first whole run took 43 minutes with ``-j 4``::

    ERROR frozen       0 of 1 items passed, 25 s
            error run: frozen.start is the final layout itself
    FAIL  gatesim      0 of 16 items passed, 1092 s
            fail synth/test=workload: fails from ones: %Error: bru_twiddle.sv:146: Assertion failed
              in bru_tile_tb.dut.u_u_engine0.u_twiddle.g_table[1]: bru_twiddle: table 1 written and read in one cycle
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bru_tile_eco: run once with --record, and commit it
    SIGNOFF FAIL bru_tile_eco (not signed off): 28 passed; failed: gatesim, frozen, record; not applicable: antenna, rebuilt, faults

Every other check passed, equiv and rtl among them: all 6,077 registers, 100
outputs and 2,212 macro inputs of the final netlist were proved equal to the
tile's synthesized netlist and to the tile's RTL with the patched engine.
Levels found the ECO'd engine's own run passing on the same GDS and RTL.

* frozen: the final DEF is the frozen start byte for byte, and sign-off
  refuses to compare a layout with itself. The stage's own comparison of the
  two DEFs stands in for all seven keeps.
* gatesim: every run fails from the all-ones start alone, as in the frozen
  tile's run. The one assertion left in the engine's RTL (``bru_twiddle.sv``
  line 146) checks before any reset has arrived. The random starts pass.
* record: ``runs/signoff.csv`` had no row for ``bru_tile_eco``.

The frozen and gatesim misses were then listed in ``signoff/pending``, and a
second whole run with ``make signoff-eco-tile SIGNOFF_RECORD=--record`` (45
minutes) wrote the row and left only those two open::

    OPEN  frozen       0 of 1 items passed, 36 s
    OPEN  gatesim      0 of 16 items passed, 1125 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bru_tile_eco (not signed off): 28 passed; open: gatesim, frozen; not applicable: antenna, rebuilt, faults, record

========================= =============== ===============
figure                    frozen tile     ECO'd tile
========================= =============== ===============
setup slack, SS           +31.5 ps        +31.5 ps
hold slack, FF            +2.1 ps         +2.1 ps
power at TT               102.9 mW        103.5 mW
static drop, VDD / VSS    1.51% / 1.24%   1.52% / 1.25%
DRC violations            0               0
cells of both levels      97,160          96,072
mutants caught            26 of 30        26 of 30
bench step cycles         7,169           7,169
========================= =============== ===============

Power rises because each engine counts with the 19.05 mW of its own ECO
run, against 18.89 mW before. The worst paths of every mode and corner are
the tile's own and keep their slack.

Flat timing
-----------

``make flat-timing-eco`` times the tile flat with the engines' own netlists,
from the final netlists and extracted parasitics of both ECO levels' last
sign-off runs.
``make flat-timing`` gives the frozen column on the frozen levels:

============ ============= ============= =============
mode         check         frozen        ECO
============ ============= ============= =============
func         setup SS      +24.33 ps     +24.31 ps
func         hold FF       +2.10 ps      +2.10 ps
shift        setup SS      +617.0 ps     +617.0 ps
shift        hold FF       +2.10 ps      +2.10 ps
============ ============= ============= =============

The worst setup in mode func is the ``key_credit`` output, and the worst
hold in both modes the key port's scan link between two lanes. Neither
crosses an engine. A query of the same flat session in mode func put the
worst path through an engine pin at +273.1 ps of setup at SS (+273.2 before)
and +34.2 ps of hold at FF (+33.8 before).

Not checked or weak
-------------------

* The frozen check did not run. The layouts are equal, which the stage
  checks with its own comparison of the DEFs.
* Gate-level simulation fails from the all-ones start until the twiddle
  assertion leaves the engine's RTL. After that change, ``make eco-engine``,
  the ECO'd engine's sign-off and this sign-off must be run again.
* The repair path of the stage was tried only on a scratch copy, and its
  frozen exceptions have not been through a sign-off run.
* The flat timing script reports setup at SS and hold at FF only. The flat
  query above also read +143.4 ps of setup at FF and +17.9 ps of hold at SS
  in mode func.
* The drc check ran the deck on 207 of the die's 1,035 windows.
