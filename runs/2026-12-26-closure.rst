Closure after the hand-off reading, 2026-12-26
==============================================

The layouts of ``runs/2026-12-26-rebuild.rst`` passed sign-off at the
engine, the tile and the ECO'd engine, with the ECO'd tile open on the
frozen check. This round sets a fanout limit, holds the engine outline to
its frozen size, delays the tile's scan links between clock gates, starts
the ECO'd tile's frozen check from the frozen netlist, adds a floorplan
check of the tile, and gives the engine bench a case for every Booth digit
of ``q_h`` and a power rule. Both levels and the ECO were rebuilt from the
committed files.

Changes
-------

Fanout
~~~~~~

Neither level's constraints limited fanout, so sign-off judged none. The
specification's "Targets" now derive a limit of 47 loads: the smallest
buffer, BUFx2, reaches the library's 320 ps transition at SS with 44.5 fF
on its output, and a load adds 0.94 fF on average, pin and wire, over the
routed tile's nets of 8 or more loads (0.86 fF in the engine). All six
constraint files set ``set_max_fanout 47``, and each configuration gives
``timing.max_fanout = 47``. The routed layouts of the rebuild had 12 engine
nets and 2 tile nets of more than 48 loads (61 and 53 at most). They were
outputs of setup repair's buffers and, in the engine, of four synthesized
inverters. The scan-enable trees were already within the limit (43 loads
at most in the engine, 40 in the tile), since repair builds them for load
and slew, and each reset input drives only its synchronizer. Synthesis and repair now meet
the limit: the trial engine's largest fanout was 47.

Engine outline
~~~~~~~~~~~~~~

The fanout-limited synthesis came out 1 um2 larger (2,712.97 against
2,711.98 um2 of cells), and the floorplan, which sized the core from the
synthesized area, grew by one site to a 12,552 um2 die. The first record
run failed on the new outline goal::

    FAIL  goals        0 of 1 items passed, 0 s
            die_area_um2: 12552 (at most 12547)

The core width is now the frozen 2,153 sites (116.262 um), so the die is
117.342 x 106.920 um again, at 54.01% starting utilization.

Tile scan links
~~~~~~~~~~~~~~~

The tile's worst hold was a scan link of the key port, +2.1 ps: each lane
of the key port hangs behind its own clock gate, and the gates' branches
differ by up to 50 ps at FF. Hold repair meets its margin on the global
routes, and the detailed routes moved these links by several ps. A margin
of 10 ps instead of 5 did not converge: after repair the global routes
still read -10.3 ps, and the final layout -0.2 ps. The scan stitch now puts
one BUFx2 into every link between two flops behind different clock gates,
and the margin stays at 5 ps. The trial tile with the delays gave +38.7 ps
setup and +6.3 ps hold in ``signoff --only slack`` (against +31.5 and +2.1
ps). The delays add no cell on a functional path.

Engine drop
~~~~~~~~~~~

The engine's worst drop, 0.737% of VDD before this round, sits at the row
ends beside the twiddle RAMs' column (x = 33 um), where a clock buffer
draws most. A trial with the M5 straps at half the pitch (2.7 um) cut the
drop from 0.662% to 0.367% on the same netlist, but the layout's own setup
figure fell from +27.4 to +14.8 ps, because the straps take a tenth of M5.
That spends setup slack, so the grid was left as it was.

ECO'd tile frozen check
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command refuses a frozen start that is the final DEF itself,
which the ECO'd tile's is. The start is now the frozen tile's own final
netlist, with the keeps that a netlist allows (ports, logic, netlist,
clock_tree); ``make eco-tile`` compares the two DEFs byte for byte for the
pins, pin order, outline and placement. On the layouts of the rebuild::

    PASS  frozen       4 of 4 items passed, 36 s

The ``tool:`` row left ``signoff/pending``, which is now empty.

Tile floorplan check
~~~~~~~~~~~~~~~~~~~~

``scripts/check_tile_floorplan.py`` (``make check-floorplan-tile`` and
``check-floorplan-tile-eco``, in ``make signoff-checks``) reads the tile's
final DEF and checks the outline in bump pitches, the engines' places and
rotations, the channels, the RAM rows and pin edges, the halos, the ports
by edge and the absence of signal wires on M8 and M9. ``make
test-floorplan-tile`` sees it fail on eight hand-made bad DEFs.

Engine bench
~~~~~~~~~~~~

The run ``test=moduli`` loads eight moduli whose ``q_h`` show every Booth
window at every digit, and it catches the recoding mutant that survived
the engine's draw. The power rule (RAM reads and clock gates by phase) is
in the specification and is checked by ``make check-power-engine``, which
binds counters into the RAMs and clock gates. That watch cannot be in the
sign-off bench, whose design check fails a bench that reaches inside the
design::

    FAIL  design       13 of 14 items passed, 34 s
            fail bench/inside: 3 places where the bench reaches inside the design

so the power-only mutants still survive in sign-off's own draw, and are
caught by the project's run (``doc/verification.rst``).

Record run
----------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` at ``d02b3f7``
rebuilt both levels and the ECO in an empty build folder (09:37 to 11:08
UTC for the first three sign-offs, on 15 cores beside other runs) and
wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS bru_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bru_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bru_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO'd tile's figures were written by a run of the figure checks alone
on the same build (``--only size,placement,routing,power,slack,constrained,
exceptions,bench --record``), and its whole sign-off was stopped before it
ended, because the release run below repeats it. That commit's floorplan
check still read the utilization that the frozen width had dropped from
the settings, so its ``make signoff-checks`` would have failed; ``b8a2f79``
mended the check before the release run.

============================== ======================= =======================
figure                         before (rebuild)        after (record run)
============================== ======================= =======================
engine setup, SS               +35.3 ps                +30.7 ps
engine hold, FF                +10.8 ps                +10.2 ps
engine static drop             0.737%                  0.689%
engine cells at synthesis      18,714                  18,725
engine cell area               3,205.1 um2             3,211.4 um2
engine die                     12,546.2 um2            12,546.2 um2
largest fanout, engine, tile   61, 53                  47, 47
ECO'd engine setup, hold       +37.6 ps, +10.9 ps      +30.8 ps, +11.3 ps
tile setup, SS                 +31.5 ps                +31.1 ps
tile hold, FF                  +2.1 ps                 +5.2 ps
tile static drop               1.51%                   1.50%
tile power                     102.88 mW               102.36 mW
tile cell area                 4,507.8 um2             4,380.1 um2
tile cells at synthesis        22,329                  22,285
ECO'd tile power               103.52 mW               103.10 mW
ECO'd tile verdict             OPEN (frozen)           see the release run
============================== ======================= =======================

The engine's setup fell by 4.6 ps on the fanout-limited netlist and stays
above the record's tolerance of 18 ps. The tile's hold at FF rose from +2.1
to +5.2 ps with the scan-link delays. The engine's drop fell to 0.689% on
the new placement, with the grid unchanged.

What went unchecked
-------------------

The trials ran the layout flow and ``signoff --only`` on their own build
folders; none had a whole sign-off. The largest fanouts in the table were
counted by a script of the session on the final DEFs (not committed); the
sign-off runs judged the limit (``electrical`` passed at every level). The DRC of every run is a sample of
a fifth of the windows.
