Engine ECO, products of exactly q, 2026-12-25
=============================================

The ECO changes step 3 of the Montgomery multiplier, so that a product that
reduces to exactly q leaves as 0 (``second_sum >= q`` in place of
``second_sum > q``). It was applied to the closed engine's final database
with ``make eco-engine``, proved with ``make equivalence-eco-engine`` and
signed off with ``make signoff-eco-engine``. The RTL, model and testbench
changes are the patch ``eco/bru_engine_eco.patch``, which make applies to a
copy in ``build/eco/src``. The copy's case files are regenerated there from
the patched model, and only the six product files change. Timing figures
are at SS (setup) and FF (hold) against the flow's constraints, and paths
through the RAMs rest on typical-only views, so those figures are estimates.

Edit
----

The patched RTL was synthesized by the engine's own script. Synthesis
changed more than the one comparison, since the netlist as a whole came out
at 18,448 cells against the frozen 18,720, so only the cone of the product
registers was taken from it. That cone runs from the ``second_row_sum``,
``second_row_carry`` and ``q_high`` registers into the 32 ``product``
registers of each multiplier. Register names are the same in both netlists.

========================== ============ ===========
cone                       ``u_even``   ``u_odd``
========================== ============ ===========
old cone in the layout     431 cells    524 cells
of them feeding only it    388          467
new cone from synthesis    305          312
========================== ============ ===========

The old gates that fed only the product registers were removed, with their
nets. Gates that also feed other logic, such as the inverters of
``q_high``, stay. Each multiplier got its own copy of the new cone under the
prefix ``eco_even`` or ``eco_odd``, wired to the layout's register nets. The
new cells were spread to the mean place of their neighbours and legalized
with every other cell locked. The fillers were taken out first and put back
after routing.

Timing on the global routes before repair missed by far, because the new
cone had none of the repair that the old one got in the frozen flow::

    Startpoint: u_odd.u_mul.second_row_sum[3]$_DFF_P_
    Endpoint: u_odd.u_mul.product[26]$_DFF_P_
         3    8.9  316.6  225.8  973.0 v eco_odd_23130_/SN (FAx1_ASAP7_75t_L)
                                -284.5   slack (VIOLATED)

A first repair with nothing held met setup, but it resized 2,820 cells and
rebuilt 204 cones of logic all over the block, and padded 65 old ends for
hold. With the frozen cells marked dont-touch, a second one still moved 26 of
them. The repair was therefore run with every frozen cell marked dont-touch
and locked, and with no padding of ends that meet the hold margin, so that it
changed the new cone alone. It sized, buffered and
rebuilt the new cone and met setup on the global routes (+12.5 ps). Hold
repair to 5 ps found no end to mend. The repair's new cells and nets were
renamed with the prefix ``eco_``. The wires of every net whose pins changed
were dropped, and the detailed router routed those nets. It ended with no
violation in four rounds.

Results
-------

================================= ================ ========== ====== ======= =======
stage                             setup SS ps      hold FF ps cells  area    router
                                  WNS / TNS        WNS / TNS         um2     markers
================================= ================ ========== ====== ======= =======
frozen, detailed route, extracted +27.6 / 0        +11.5 / 0  21,340 3,205.1 0
edit, global route, no repair     -284.5 / -14,079 +9.7 / 0   21,102 3,185.1
edit, global route, repaired      +12.5 / 0        +11.9 / 0  21,579 3,230.4
ECO, detailed route, extracted    +29.7 / 0        +11.6 / 0  21,579 3,230.4 0
================================= ================ ========== ====== ======= =======

Cells leave out taps and fillers. After the ECO the worst setup path is an
old one (``even_y[8]`` to ``u_even.multiplier_b[27]``, +29.7 ps). The
product registers have +54.4 ps of setup and +41.0 ps of hold, where the
frozen layout had +32.1 ps of setup there.

=================================== ============== ==============
sign-off figure                     frozen         ECO
=================================== ============== ==============
setup slack                         +35.3 ps       +37.6 ps
hold slack                          +10.8 ps       +10.9 ps
cells added / removed                              1,094 / 855
cells resized / moved                              0 / 0
nets rerouted                                      2,240
wire length                         154,309 um     157,163 um
power                               18.9 mW        19.0 mW
static drop                         0.74%          0.737%
DRC violations                      0              0
synthesized cells                   18,714         18,442
=================================== ============== ==============

The frozen comparison counts against the frozen final DEF. Of the 1,094
added cells, 617 are the copied cone and 477 the repair's, and the repair
also resized 207 cells of the copied cone. The abstract is the same as the
frozen engine's, and the clock's mean arrival at the registers moved by less
than 0.04 ps at SS and FF.

Equivalence and sign-off
------------------------

The checker proved the ECO'd final netlist equal to the patched RTL in
seconds::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The first whole sign-off passed every check but ``record``, since
``runs/signoff.csv`` had no row for the ECO's configuration. The frozen check
passed with the exceptions that the edit writes into the build, the 64
product registers and the 855 removed gates::

    PASS  frozen       8 of 8 items passed, 92 s
            note: placement: frozen.except allows 855 changes
            note: logic: frozen.except allows 64 changes
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bru_engine_eco: run once with --record, and commit it

A second whole run with ``make signoff-eco-engine SIGNOFF_RECORD=--record``
wrote the figures to ``runs/signoff.csv`` and passed in 13 minutes with
``-j 4``::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  drc          3 of 3 items passed, 745 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru_engine_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The whole ECO, from the patched copy to the views, takes under a minute.
Detailed routing with 8 threads and with 4 gave the same DEF, and a second
``make eco-engine`` gave the same DEF, netlist and GDS.

The patched benches were run once on the frozen multiplier to see them
fail. The unit benches failed there (``got 80130001, want 0``), and pass on
the patched RTL.

Not checked or weak
-------------------

* The static drop reads 0.737% against the engine's budget of 0.75%.
* The equivalence check of the ECO'd netlist against the frozen RTL, which
  must fail, ended after 20 minutes with ``INCONCLUSIVE (exit 2)`` and no
  counterexample. Make counts that as a failure, but the checker did not
  show the difference itself.
* The engine was not timed flat inside the tile after the ECO.
* The drc check ran the deck on 36 of the die's 132 windows, as for the
  frozen engine.
