Integration notes
=================

These notes tell you what the accelerator around a Quillback-BRU tile must
provide. The ports and registers are in the interface document
(*Quillback-BRU interface*) and the function in the specification
(*Quillback-BRU specification*).

Placement
---------

All 64 tiles are the same layout. The outline is a whole number of 45 um bump
pitches each way, so every tile sees the same bumps. The key stream enters
on the north edge, ciphertexts on the west edge and results leave on the
east edge, so tiles can be abutted in rows with the key-switch neighbour to
the west. The register port, scan, clocks and resets are on the south edge.

Power comes from the bump array: VDD and VSS bumps each on a 45 um pitch,
offset by half a pitch, with 16 um pads on M9. M8 and M9 inside the tile
carry power only, and signals use M1 to M7.

Clocks
------

``clk`` is 1.1 GHz, one eighth of the 8.8 Gb/s HBM3E pin rate, or 1.2 GHz in
the speed grade of release 1.2 (see "Speed grades" below). ``clk_reg`` is 200
MHz and asynchronous to it. In shift mode both run at 200 MHz.

Resets
------

``rst_n`` is the reset of the accelerator's core-clock slice. The memory
fabric that sends the key stream, the key-switch neighbour that sends
ciphertexts and the partner that takes results must be reset with it and
leave reset with it. Their own synchronizers may release up to a few cycles
apart from the tile's, because the tile waits 16 cycles before it returns
its first credit. The fabric must count every credit from its own release
on, and must restart its key stream at step 0 of the next ciphertext after
each ``rst_n``.

Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``rst_reg_n`` for at
least 4 ``clk_reg`` cycles, with both clocks running.

Configuration
-------------

You configure a tile after ``rst_n`` as follows:

1. Write ``q_high`` and ``n_steps``.
2. Write both twiddle tables, each word's lanes 0, 1, 2 and then 3.
3. Set ``enable``.

The tile then takes ciphertexts. To change the modulus, the twiddles or
``n``, you reset the slice and configure again, because ``enable`` is
cleared only by ``rst_n`` and the key buffer holds the next step's keys for
the old configuration.

Scan
----

You enter and leave shift mode only while ``rst_n`` and ``rst_reg_n`` are
both asserted. Hold ``rst_n`` low for at least 32 ``clk`` cycles and
``rst_reg_n`` for at least 4 ``clk_reg`` cycles after ``scan_en`` falls,
because the reset synchronizers are on the chains and come out of shift
holding scan data. The tile has 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Every link inverts, because the kit's scan flip-flops
have only an inverted output. The balanced-scan build of release 1.4 maps
the chains differently (below).

Hand-off
--------

``make handoff`` writes one folder for each level of the frozen layout,
``build/handoff/bru_engine`` and ``build/handoff/bru_tile``. ``make
handoff-eco`` writes ``bru_engine_eco`` and ``bru_tile_eco`` from the layouts
after the engine ECO, and ``build/handoff/flat`` with the flat checks before
and after it. Each target writes its folders afresh from the build and stops
at the first file that is missing, naming the file. Every folder lists its
files' checksums in ``SHA256SUMS``, which you can verify with ``sha256sum -c
SHA256SUMS`` in that folder.

In the level folders ``TOP`` is ``bru_engine`` or ``bru_tile``, and
``FOLDER`` is the folder's own name. The last column gives the make target
that writes each file, for the frozen layouts and then for the ECO.

=============================================== ============================================ =============================
File                                            Contents                                     Written by
=============================================== ============================================ =============================
``TOP.odb``, ``TOP.def``                        final database and DEF of the routed layout  ``finish-engine``,
                                                                                             ``finish-tile``;
                                                                                             ``eco-finish-engine``,
                                                                                             ``eco-finish-tile``
``TOP.v``                                       final netlist, without physical-only cells   as the database
``TOP.spef``                                    parasitics of the layout flow's extraction,  as the database
                                                one file for every corner
``TOP.gds``                                     layout with the kit's cells; the RAMs are    ``gds-engine``, ``gds-tile``;
                                                empty cells, and the tile's engine cell      ``eco-gds-engine``,
                                                holds the engine's own GDS                   ``eco-gds-tile``
``TOP.lef``                                     abstract                                     ``views-engine``,
                                                                                             ``views-tile``;
                                                                                             ``eco-views-engine``,
                                                                                             ``eco-views-tile``
``TOP_ss.lib``, ``TOP_tt.lib``, ``TOP_ff.lib``  timing views of the SS, TT and FF corners,   as the abstract
                                                each written in a session of its own
``TOP.sdc``, ``TOP_shift.sdc``                  constraints of mission mode and scan shift   committed in
                                                                                             ``constraints/``
``FOLDER.toml``, ``TOP.limits.toml``            the sign-off configuration and the limits    committed in ``signoff/``
                                                that it includes
``frozen.toml`` (ECO folders)                   exceptions of the frozen comparison, which   ``eco-edit-engine``,
                                                the ECO configuration includes               ``eco-finish-tile``
``signoff_report.json``                         the sign-off command's report                ``signoff-engine``,
                                                                                             ``signoff-tile``;
                                                                                             ``signoff-eco-engine``,
                                                                                             ``signoff-eco-tile``
``signoff_summary.txt``                         verdict, checks by status and figures,       ``handoff``,
                                                restated from the report                     ``handoff-eco``
``bru_engine_port_budgets.txt``                 engine folders only: port budgets by         ``handoff``,
                                                interface and mode with the insertion-delay  ``handoff-eco``
                                                rule, generated from the sign-off
                                                configuration and constraints
``SHA256SUMS``                                  checksums of the folder's files              ``handoff``,
                                                                                             ``handoff-eco``
=============================================== ============================================ =============================

The flat folder holds the flat timing of the tile with its four engines in
each mode (``MODE`` is ``func`` or ``shift``) and the timing of every scan
link with ``scan_en`` free at each level (``LEVEL`` is ``engine``, ``tile``
or ``flat``).

=============================================== ============================================ =============================
File                                            Contents                                     Written by
=============================================== ============================================ =============================
``flat_MODE.log``                               flat timing run with its worst slacks and    ``flat-timing``
                                                verdict
``setup_ss_MODE.rpt``                           worst setup paths at SS, up to ten a group   ``flat-timing``
``hold_ff_MODE.rpt``                            worst hold paths at FF, up to ten a group    ``flat-timing``
``scan_links_LEVEL.log``                        scan-link run with its flop count, worst     ``scan-links``
                                                slacks and verdict
``scan_links_LEVEL.rpt``                        scan flops without a clock or a setup or     ``scan-links``
                                                hold check, empty when there are none
``worst_setup_LEVEL.rpt``                       worst scan-link setup path at SS             ``scan-links``
``worst_hold_LEVEL.rpt``                        worst scan-link hold path at FF              ``scan-links``
``eco_`` and any of the above                   the same after the engine ECO                ``flat-timing-eco``,
                                                                                             ``scan-links-eco``
``SHA256SUMS``                                  checksums of the folder's files              ``handoff-eco``
=============================================== ============================================ =============================

``make handoff-eco`` also writes ``build/handoff/bru_tile_metal_eco``, the
tile after the metal-only change. It holds the files of a tile folder, with
``bru_tile_metal_eco.toml`` as its configuration, and also:

=============================================== ============================================ =============================
File                                            Contents                                     Written by
=============================================== ============================================ =============================
``interface.rst``                               the interface of the changed tile, with      ``eco-src-metal``
                                                status bit 3
``fix.json``, ``used_spares.txt``               the spare cells that the change uses and     ``eco-fix-metal``
                                                every connection that it makes
``drc_windows.json``                            the DRC windows that the new wires cross,    ``check-drc-windows-metal``
                                                each with the passing runs that held it
``flat_*``, ``setup_ss_*``, ``hold_ff_*``,      the flat timing and scan links of the        ``flat-timing-metal``,
``scan_links_*``, ``worst_*``                   changed tile with the ECO'd engines          ``scan-links-metal``
=============================================== ============================================ =============================

Engine ports
~~~~~~~~~~~~

``bru_engine_port_budgets.txt`` lists the engine's port budgets by interface
for both modes, and any tile around the engines must meet them. The budgets
count from the mean clock arrival at the engine's port registers, so each
engine's clock pin must be clocked ahead of the registers of its port on the
tile by the engine's own insertion delay (*Quillback-BRU specification*,
"Engine port budgets").

Flat timing
~~~~~~~~~~~

The tile's sign-off times each engine by its timing views. To time the tile
flat with each engine's own parasitics, as ``make flat-timing`` does, you
load the following in one timing session for each mode:

1. The cell libraries of each corner and the views of all four RAM types,
   but no engine view.
2. ``bru_engine.v`` and ``bru_tile.v``, linked with ``bru_tile`` as the top.
3. ``bru_tile.spef``, and ``bru_engine.spef`` once for each engine with its
   hierarchy path (``-path u_engine0`` to ``u_engine3``).
4. The tile's constraints of the mode. They derate only the tile's own RAMs,
   so you must give the engines' RAMs (``fakeregfile_128x64`` and
   ``fakeram_256x128``) the same 10% each way.
5. Propagated clocks, and the parasitics read a second time, because a load
   that the constraints set after the parasitics is timed wrongly until they
   are read again.

The constraints source the sign-off command's ``sdc.tcl``, which places the
port budgets at the mean clock arrival, so your session needs that file.
``make flat-timing`` reads the SS and FF parasitics that each level's
sign-off run extracted, which the hand-off does not hold. The hand-off's
SPEF is the layout flow's own extraction.

Estimates
~~~~~~~~~

The RAMs have timing views of the typical corner only, and their power is
what those views and the sign-off configuration's power for each RAM give.
The figures that rest on them are estimates: the power and the static drop of
both levels, and the timing of every path through a RAM at SS and FF, where
the constraints derate the RAMs' arcs.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

DRC runs the deck on a sample of the die's windows in each draw, not on
every window. The RAMs are black boxes in DRC and LVS. The kit has no LVS
deck, so LVS traces the metal to the cells' pins and extracts no device, and
at the tile each engine is traced only to its pins. The complete list is in
*Verification*, "What sign-off leaves out".

Spare cells
-----------

Both levels hold groups of spare cells for changes after tape-out, made in
metal alone. The specification's section "Spare cells" gives a group's cells,
and the floorplan checks print every group's count and the worst distance
from a cell to its group. The engine has 15 groups in the channels between
and beside its RAMs and in the band south of them. The tile has 55: in the
spine between the RAM rows, in the key RAM channels, among the accumulator
RAMs, in the register strip (one group, with a flop on ``clk_reg``), and in
the two channels between the engines out to the west and east edges. Each
group stands in one or two rows, named ``spare_<group>_<cell>``, with its
inputs on the net ``spare_<group>_low`` and its outputs open. You find a
group's cells in the final DEF by that name, and the nearest group to a cell
with the floorplan checks' distance report.

Making a metal-only change
--------------------------

A change after tape-out keeps every cell and fill cell where it is, as the
specification's section "Metal-only changes" sets out. The tile's status
change in ``eco/metal/`` is the pattern to follow:

1. Write the RTL, interface and bench changes as patches in ``eco/metal/``,
   which ``make eco-src-metal`` applies to a copy after the engine ECO's, and
   synthesize the copy (``make eco-synth-metal``).
2. Find the spare cells and the existing nets that make up the new logic
   (``eco/metal/find_fix.py``, ``make eco-fix-metal``). It compares the
   changed register's next state in both netlists on random vectors, so a
   different change needs its own gate pattern there.
3. Rewire the spares on a copy of the final database, route only the changed
   nets on M2 and M3 with every other net's wires held, and splice the routes
   back (``make eco-metal``). The splice fails on any router marker on a
   changed net other than a branch touching the net that it joins.
4. Judge it with ``make signoff-eco-metal``: the frozen comparison holds the
   base layers and every layer from V3 up, and equivalence compares the final
   netlist with the patched synthesis. Then run seeded DRC runs with ``make
   drc-draws-metal SEEDS="..."`` until ``make check-drc-windows-metal``
   finds every window that the new wires cross in a passing run.

Speed grades
------------

Release 1.2 adds a 1.2 GHz grade of the tile for accelerators built with 9.6
Gb/s HBM3E. It is a separate layout of release 1.1's function, with the
engine ECO and status bit 3 in its base layers, and it drops into the 1.1 GHz
tile's place: the same outline, the same pins in the same places (copied
from the 1.1 GHz tile after the metal change, and compared with it by
sign-off), the same bump feed points and M9 straps, and the same routes to
the partners. Take ``build/handoff/bru_tile_1200`` and
``build/handoff/bru_engine_1200`` for a 1.2 GHz accelerator, and the release
1.1 folders (``bru_tile_metal_eco`` with ``bru_engine_eco``) for a 1.1 GHz
one. ``make handoff-1200`` writes the grade's folders, with the same files as
a release 1.1 level folder, and the grade's flat timing and scan-link reports
in the tile's folder.

The grades differ as follows:

=============================================== ============================ ============================
                                                1.1 GHz                      1.2 GHz
=============================================== ============================ ============================
``clk`` in mission mode                         0.909 ns                     0.833 ns
key stream budget outside the tile              0.590 ns                     0.590 ns
ciphertext and result budget outside the tile   0.410 ns                     0.410 ns
engine port budget inside the engine            0.582 ns                     0.506 ns
RAM power, ``fakeram7_256x256`` / other macros  2.0 / 1.0 mW                 2.182 / 1.091 mW
SLVT                                            none                         setup repair only, at most
                                                                             28% of each level's cells
engine power grid, M5 strap pitch               5.4 um                       2.7 um
=============================================== ============================ ============================

The partners' routes take the same time at either grade, so the port
budgets stay in picoseconds, and a partner that meets 590 ps and 410 ps for
the 1.1 GHz tile meets them for the 1.2 GHz tile too. The register port,
scan, resets and configuration are the same. The measured figures of each
grade are in the README and the release run records.

Low-power build
---------------

Release 1.3 adds a low-power build of the 1.1 GHz tile, ``bru_tile_lp`` with
``bru_engine_lp``. It runs release 1.1's function at 0.909 ns, with the
engine ECO and status bit 3 in its base layers, and it drops into the 1.1 GHz
tile's place in the same way as the grade: the same outline, pins, pin
order, bump feed points, M9 straps and partner budgets. Its ports, registers
and results are those of ``doc/interface.rst`` after the metal change; the
clock gates that it adds in the top hold every register's value as before,
so nothing is seen differently at the ports. ``make handoff-lp`` writes
``build/handoff/bru_engine_lp`` and ``build/handoff/bru_tile_lp``, with the
same files as release 1.1's level folders and the build's own flat timing
and scan-link reports in the tile's folder. The engine is signed off; the
tile is not: its sign-off under the release bars fails one check, mutants
(83.3% of the tile's draw caught on the build's patched sources, at least
85%), which ``signoff/pending`` lists and the locked bench cannot mend, and
its folder's sign-off report carries that verdict. Take them for a 1.1 GHz
accelerator where power counts and that miss is accepted, and
``bru_tile_metal_eco`` with ``bru_engine_eco`` where a layout signed off at
release 1.1 is wanted.

The build differs from release 1.1's layouts as follows (release 1.1's ECO'd
engine and its tile after the metal change against the low-power build, from
the release 1.3 run, ``runs/2026-12-27-release-1.3.rst``):

========================================== ================================ ================================
                                           release 1.1                      low-power build
========================================== ================================ ================================
power in sign-off's workload (goal)        19.05 mW an engine,              17.85 mW an engine (18.40),
                                           103.24 mW the tile               97.82 mW the tile (100.1)
top's logic power (RAMs and engines        10.25 mW                         9.60 mW
aside)
largest classes, engine                    flip-flops 4.50, multipliers     flip-flops 4.44, multipliers
                                           3.58, other data path 2.54,      2.90, other data path 2.23,
                                           clock buffers 1.85 mW            clock buffers 1.79 mW
largest classes, top                       flip-flops 5.28, clock buffers   flip-flops 4.66, clock buffers
                                           2.90, other data path 1.31 mW    2.89, other data path 1.32 mW
top clock gates                            43                               60 (17 added by the build's
                                                                            patch)
clock buffers, engine and top              295 and 597                      448 and 576
engine clock leaves                        BUFx6f mostly                    BUFx4
top clock tree                             RVT buffers                      LVT buffers, one LVT root delay
top tree's mean clock arrival, SS, FF      325.3 ps, 179.6 ps               288.0 ps, 176.2 ps
engine registers' mean clock arrival       203.6 ps SS, 112.5 ps FF         217.1 ps SS, 121.2 ps FF
engine hold buffers: key inputs, RAM       188, 40, 278, 305                183, 50, 299, 295
inputs, scan links, other
top hold buffers: key inputs, RAM inputs,  226, 22, 1,311, 450              304, 31, 1,000, 276
scan links, other
key input hold padding                     RVT, at global route             LVT, on the extracted routes
cells after routing                        as repaired                      downsized off the critical
                                                                            paths; small drives in the
                                                                            engine
========================================== ================================ ================================

The engine's views carry its later clock arrival, and the tile's trunk and
hold repair take it from them, as at release 1.1. A partner that meets the
590 ps and 410 ps budgets for the 1.1 GHz tile meets them for this build.
The power split of each level by class of cell, before and after, is in the
build's run record, and ``make signoff-lp`` writes it again
(``build/checks_lp/power_split``).

Balanced scan chains
--------------------

Release 1.4 adds ``bru_tile_scan``, the 1.1 GHz tile built again with its
``clk`` chains balanced, so that a pattern shifts in 963 cycles rather than
1,978. Everything but the chain map drops in as release 1.1's tile after the
metal change: the same function, ports, registers and results
(``doc/interface.rst`` after the metal change), release 1.1's ECO'd engine
in all four places, the same constraints, outline, pins, pin order, bump feed
points, M9 straps and partner budgets. Test patterns must be generated on
the map below; patterns made for release 1.1's chains do not fit it. Take
``build/handoff/bru_tile_scan`` (written by ``make handoff-scan``) with
``build/handoff/bru_engine_eco``, whose engine it places. The folder holds
the same files as ``build/handoff/bru_tile_metal_eco``, less the metal
change's plan and DRC windows, with the build's own flat timing and
scan-link reports and the chain map that ``make checks-scan`` traces
(``chain_map.txt``).

Chain ``4e + c`` for ``e`` from 0 to 3 and ``c`` from 0 to 3 enters at
``scan_in[4e + c]``, runs through engine ``u_engine<e>``'s chain ``c`` (772
flops, as in release 1.1) and then through a segment of top flops to
``scan_out[4e + c]``. In shift mode chains 0 to 18 shift on ``clk`` and
chain 19 on ``clk_reg``, as before.

======= ======================================== ========= ========
chain   path                                     length    inverts
======= ======================================== ========= ========
0       ``u_engine0`` chain 0, 191 top flops     963       yes
1       ``u_engine0`` chain 1, 191 top flops     963       yes
2       ``u_engine0`` chain 2, 191 top flops     963       yes
3       ``u_engine0`` chain 3, 191 top flops     963       yes
4       ``u_engine1`` chain 0, 191 top flops     963       yes
5       ``u_engine1`` chain 1, 191 top flops     963       yes
6       ``u_engine1`` chain 2, 191 top flops     963       yes
7       ``u_engine1`` chain 3, 190 top flops     962       no
8       ``u_engine2`` chain 0, 190 top flops     962       no
9       ``u_engine2`` chain 1, 190 top flops     962       no
10      ``u_engine2`` chain 2, 190 top flops     962       no
11      ``u_engine2`` chain 3, 190 top flops     962       no
12      ``u_engine3`` chain 0, 190 top flops     962       no
13      ``u_engine3`` chain 1, 190 top flops     962       no
14      ``u_engine3`` chain 2, 190 top flops     962       no
15      ``u_engine3`` chain 3, 190 top flops     962       no
16      top ``clk`` flops                        962       no
17      top ``clk`` flops                        962       no
18      top ``clk`` flops                        962       no
19      top ``clk_reg`` flops                    144       no
======= ======================================== ========= ========


Area build
----------

Release 1.5 adds ``bru_tile_area``, release 1.4's tile built again in one
bump pitch less, around four copies of ``bru_engine_area``. The function,
ports, registers, results and chain map are those of ``bru_tile_scan``
(``doc/interface.rst`` after the metal change, and the chain map above), and
so are the constraints and partner budgets. Take
``build/handoff/bru_engine_area`` and ``build/handoff/bru_tile_area``,
written by ``make handoff-area``. The engine's folder holds the same files as
``bru_engine_eco``'s less the ECO's frozen exceptions, and the tile's the
same as ``bru_tile_scan``'s, with the build's own flat timing and scan-link
reports and chain map.

The tile is 405 x 225 um, 9 by 5 bump pitches, and the accelerator must step
its tiles on a 405 um pitch across and 225 um up. Each tile then sees 9 by 5
VDD bumps, the first a quarter pitch (11.25 um) in from its south-west
corner in both directions, and 9 by 5 VSS bumps half a pitch from them, with
16 um pads on M9. The tile does not fit a 450 um place, and a 450 um tile
does not fit its place.

The engine is 99.144 x 106.920 um. Its pins are release 1.1's ECO'd engine's,
at the same heights on the east edge, so the same ports meet the spine in
the same order. It stands in the tile as before: engine 0 north-west (R0),
1 south-west (MX), 2 north-east (MY) and 3 south-east (R180), with
10.78 um channels between each column's two engines.

The tile's pins stand on the same edges, on the same layers and in the same
order along each edge as in ``bru_tile_scan``, but not in the same places.
The table gives each group's span along its edge in the final layouts, x for
the north and south edges and y for the west and east edges:

============ ====================== ===== ======================== ========================
edge         ports                  pins  ``bru_tile_area`` (um)   ``bru_tile_scan`` (um)
============ ====================== ===== ======================== ========================
north        ``key_data[31:0]``     32    151.632 to 161.052       174.096 to 183.084
north        ``key_valid``          1     166.620                  189.132
north        ``key_credit``         1     237.660                  260.172
north        ``key_data[63:32]``    32    241.884 to 251.292       264.396 to 273.804
west         ``ct_data``            64    110.076 to 114.780       109.260 to 113.004
west         ``ct_ready``           1     114.832                  113.040
west         ``ct_valid``           1     114.876                  113.100
east         ``res_data``           64    110.076 to 115.068       109.260 to 113.292
east         ``res_ready``          1     115.088                  113.296
east         ``res_valid``          1     115.164                  113.388
south        ``scan_in``            20    101.244 to 303.180       119.436 to 330.636
south        ``scan_out``           20    102.352 to 302.460       119.824 to 330.156
south        ``reg_*``, resets      85    196.284 to 206.172       218.988 to 227.532
south        ``clk_reg``            1     201.808                  223.632
south        ``clk``                1     203.148                  224.988
south        ``scan_en``            1     206.992                  229.776
============ ====================== ===== ======================== ========================

North and south pins are on M5 and M7, west and east pins on M4 and M6, as
before. A partner that abuts the tile must take the ciphertext and result
pins about 1 to 2 um higher than in release 1.4, and the key, register,
clock and scan pins 22 to 28 um further west. The clock and reset entries,
the partner budgets (590 ps key stream, 410 ps ciphertext and result), the
M9 straps' pitch and the bump feed points per bump drop in unchanged.

Release 1.6
-----------

Release 1.6 builds every tile layout again with the register port's
crossing mended (the specification's section "Release 1.6"). Each tile
keeps its ports, pins, pin order, outline, bump feed points and partner
budgets. The 1.1 GHz tile copies its pins from those of its first release
(``flow/tile/pins_release_1.1.def``), and every build that takes its place
copies them or their order from it as before. The engines are the same
layouts as before. The tiles' netlists,
parasitics, timing views and GDS are new, so take every tile file from the
hand-off folders of this release. Test patterns must be generated again on
the new netlists, for the balanced scan chains as for the others.
