Engine clock tree, routing and sign-off, 2026-12-25
===================================================

The transform engine was taken from its placed database through the clock
tree, repair at both corners, global and detailed routing, fill, the final
database, the GDS and the views with ``make gds-engine views-engine``, and
then through the whole sign-off with ``make signoff-engine``. The RTL was the
working tree of the evening of 2026-12-25, the same netlist as in the
placement record (18,720 cells at synthesis). The flow's figures are at the
slow corner (SS, max RC) for setup and the fast corner (FF, min RC) for hold,
against the flow's constraints with ``scan_en`` free. Paths through the RAMs
rest on typical-only views, so those figures are estimates.

Results
-------

Cells leave out taps and fillers. Utilization is cells and RAMs over the core.

============================ ====== ========= ===== ============= ============= =====
stage                        cells  area um2  util  setup SS ps   hold FF ps    hold
                                                    WNS / TNS     WNS / TNS     cells
============================ ====== ========= ===== ============= ============= =====
placement, ideal clock       20,019 3,060.7   56.8% +43.2 / 0     -5.4 / -48.0
clock tree, repaired         20,956 3,164.9   57.7% +21.1 / 0     +10.0 / 0     470
global route, before repair  20,956 3,164.9   57.7% +9.7 / 0      -0.3 / -0.3
global route, repaired       21,340 3,205.1   58.0% +10.4 / 0     +11.9 / 0     373
detailed route, extracted    21,340 3,205.1   58.0% +27.6 / 0     +11.5 / 0
============================ ====== ========= ===== ============= ============= =====

================================= ==========================================
figure                            value
================================= ==========================================
clock tree                        282 buffers, 252 of them leaves, 5 to 6 levels
tree as built, estimated          238.3 to 248.3 ps, skew 10.0 ps
clock arrival at the registers    224.9 ps SS, 119.8 ps FF (mean, extracted)
RAM clock pins at the tree        92 to 112 ps FF, registers' mean 125.5 ps
global route                      no gcell edge short of tracks
router violations                 0
wire length                       154,309 um on M2 to M6
sign-off setup and hold slack     +35.3 ps (SS), +10.8 ps (FF)
sign-off clock skew               13.9 ps, port registers within 5.4 ps of the mean
clock pin slew at TT              29.2 ps (sign-off), 39.4 ps with the RAM pins
static drop                       0.74% (limit 0.75%)
power                             18.9 mW, 6.3 mW of it in the RAMs
================================= ==========================================

Global routing reserves a quarter of each layer's tracks. Against that
reduced capacity 48 gcell edges were one track over after the first route
and 7 after repair, and every one of them still had free tracks::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

The worst setup path after routing runs inside the odd butterfly's
multiplier, from an operand register through a Booth select and four full
adders::

    Startpoint: u_odd.multiplier_a[21]$_DFF_P_
    Endpoint: u_odd.u_mul.high_sum[16]$_DFF_P_
      18   13.9   90.8   71.3  510.0 ^ rebuffer834/Y (BUFx2_ASAP7_75t_L)
                                  27.6   slack (MET)

RAM clocks
----------

The RAM clock pins are taken off ``clk`` before the tree is built and hung on
the register tree after it. Each RAM gets a ``BUFx12f`` at its clock pins,
fed by a ``BUFx6f`` tap that stands beside a driver of the tree. The tap
starts on the net that feeds the nearest leaf buffer and climbs towards the
root until the RAM is clocked up to 25 ps ahead of the registers' mean at the
fast corner. The RAM inputs need 50 ps of hold (55 ps with the derate), and
the RAM outputs had over 500 ps of setup slack, so an early RAM clock costs
little. Four ways of hanging the RAMs were tried on the same placed database,
at the clock tree stage:

=========================================== ==================== ====== ========
RAM clock                                   RAM against the mean hold   cells
                                            at FF                cells  added
=========================================== ==================== ====== ========
copy of the nearest leaf buffer at the RAM  +24 ps (+58 ps at SS) 1,191  1,287
``BUFx12f`` at the RAM, fed like that leaf  +11 to +21 ps         1,093  1,107
``BUFx12f`` at the RAM, climbing the tree   mean moved 20 ps      755    769
tap and ``BUFx12f``, climbing (kept)        -13 to -33 ps         480    643
=========================================== ==================== ====== ========

With the buffer at the RAM alone, climbing put the long wire to each RAM on
the tree's upper nets. The registers' mean at FF moved from 125.5 to 145.7
ps, and the registers behind the branch that fed twiddle RAM 1 came up to 77
ps after the earliest register. The tap keeps that wire off the tree's own
nets. Every RAM climbed to the root's net, and the two twiddle RAMs, the
farthest from it, stand only 13 and 19 ps ahead of the mean.

Router violations at the banks
------------------------------

The first detailed route stopped after 17 rounds with 1,517 violations, all
on M4 at the pin columns of the four ``fakeregfile_128x64`` banks::

    Violations left: 697 Metal Spacing on M4, 407 Lef58SpacingEndOfLine on M4,
      205 Corner Spacing on M4, 198 Lef58EolKeepOut on M4, ...
      27 at ( 62.80 50.50 ) - ( 62.87 51.82 ): pins or wires hemmed in by obstructions or supply wires

The router had dropped a V4 via into each bank pin. The via's M4 enclosure
(46 nm) reaches past the 24 nm pin into the bank, where the bank's own M4
supply stripes end 24 nm from the pins at a 0.144 um pin pitch. A V4
obstruction over each RAM's pin column (0.1 um inside, 48 nm outside) makes
the router enter the pins on M4 from outside and end the wire inside the pin.
The twiddle RAMs, whose pins lie 0.288 um apart, had routed clean either way.

============================== ===================== =============
route                          V4 on the RAM pins    violations
============================== ===================== =============
first                          allowed               1,517
with the V4 obstruction        kept out              0, 5 rounds
============================== ===================== =============

Sign-off
--------

The first whole sign-off took 11.5 minutes with ``-j 4``. Every check passed
but ``record``::

    PASS  routing      6 of 6 items passed, 192 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  clocks       10 of 10 items passed, 422 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  drc          3 of 3 items passed, 651 s
            note: 14819 markers lie in 12 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bru_engine: run once with --record, and commit it
    SIGNOFF FAIL bru_engine (not signed off): 27 passed; failed: record; ...

A second whole run with ``--record`` wrote the main figures to
``runs/signoff.csv`` and passed in 12.2 minutes::

    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The RAM simulation models in the working tree changed between the two runs.
The workload's power moved from 18.5 to 18.9 mW with them (the RAMs' share
from 6.05 to 6.26 mW), and the drop from 0.73% to 0.74%. The timing, layout
and deck figures were the same in both runs.

Not checked or weak
-------------------

* The static drop reads 0.74% against the engine's budget of 0.75%, so a
  little more power, from an ECO or a busier workload, will fail it.
* The drc check ran the deck on 36 of the die's 132 windows.
* The engine was not timed flat inside the tile. Its hold slack of 10.8 ps
  leaves the 4 to 6 ps that flat timing has cost a block.
* The views in ``build/bru_engine/views`` now come from the routed database,
  so the tile's synthesis and placement will redo their stages.
