Power recovery at 1.1 GHz, 2026-12-27
=====================================

This record covers the first builds of the low-power build, ``bru_engine_lp``
and ``bru_tile_lp``: release 1.1's function, built again from the metal
change's patched sources at 0.909 ns with its power recovered (``make
signoff-lp``). Trials were built into folders of their own (``make
LP_ENGINE_BUILD=... LP_ENGINE_SETTINGS=...`` and the same for the tile) with
four to eight threads, and judged by ``signoff run --only power`` or
``--only power,slack`` with the trial's folders named by ``-D``. Sign-off was
1.6d. Power is sign-off's, in its workload at the typical corner; setup and
hold are sign-off's unless marked as the layout flow's. The low-power build
is not signed off yet; what stands open is listed at the end.

Power split of release 1.1
--------------------------

``make power-split-1.1`` runs ``scripts/power_split.py`` on release 1.1's
sign-off reports of ``bru_engine_eco`` and ``bru_tile_metal_eco``. It sorts
every instance of sign-off's per-instance power file into a class by its
cell and its place in the netlist, and checks that the rows add up to
sign-off's logic power (power less macro power) within 0.5%. It was seen to
fail on each of its bad inputs (``tests/test_power_split.py``). Engine, 19.05
mW in all (internal 7.16, switching 5.88, leakage 0.008; clock 2.09,
sequential 4.50, combinational 6.18, RAMs and their pins 6.27):

================================ ====== ========= ========== ======== ======
class                            cells  internal  switching  total    share
================================ ====== ========= ========== ======== ======
flip-flops                       3,103  3.806     0.692      4.500    35.2%
multipliers and reductions       9,271  1.541     2.031      3.575    28.0%
data path, other                 8,028  0.911     1.625      2.539    19.9%
clock buffers                    295    0.747     1.100      1.848    14.5%
clock gates                      35     0.100     0.147      0.247    1.9%
hold buffers, scan links         278    0.033     0.010      0.043    0.3%
hold buffers, key inputs         188    0.012     0.003      0.016    0.1%
hold buffers, other              305    0.010     0.002      0.012    0.1%
hold buffers, RAM inputs         40     0.000     0.000      0.001    0.0%
logic                                                        12.780   100%
================================ ====== ========= ========== ======== ======

Tile after the metal change, 103.24 mW in all, of which 76.21 mW are the four
engines' own runs, 16.0 mW the tile's RAMs and 0.78 mW the switching at their
pins; the top's logic takes 10.25 mW:

================================ ====== ========= ========== ======== ======
class                            cells  internal  switching  total    share
================================ ====== ========= ========== ======== ======
flip-flops                       6,133  4.911     0.366      5.279    51.5%
clock buffers                    597    1.071     1.827      2.898    28.3%
data path, other                 11,150 0.315     0.996      1.313    12.8%
modular reductions               8,711  0.242     0.302      0.550    5.4%
hold buffers, other              450    0.048     0.013      0.061    0.6%
hold buffers, scan links         1,311  0.041     0.012      0.053    0.5%
clock gates                      43     0.040     0.009      0.049    0.5%
hold buffers, key inputs         226    0.037     0.008      0.046    0.4%
hold buffers, RAM inputs         22     0.000     0.001      0.001    0.0%
logic                                                        10.249   100%
================================ ====== ========= ========== ======== ======

The engine's multipliers are the cells in the fan-in of the registers of
``u_even.u_mul`` and ``u_odd.u_mul``. The top has no multiplier; its modular
reductions are the fan-in of the spine adder's, the accumulator's sum and the
decomposer's difference registers. A hold buffer is grouped by where its
chain starts (a key port, through at most one port buffer) and where it ends
(a RAM pin, a scan input). The per-instance file showed 2,479 of the top's
flops clocked in every cycle with outputs that never switch, 1.58 mW in all.

Engine
------

The flip-flops' clock power is fixed by their number, since the engine's RTL
stays as released. The trials went after the clock buffers and the data
path, in that order, each a whole build from synthesis:

========================================================== ======== =========================================
trial                                                      power mW note
========================================================== ======== =========================================
BUFx4 leaves, no recovery (density 0.60)                   18.671   clock buffers 1.848 to 1.688 mW
the same, the router's own power recovery at 15 ps         18.634   setup +21.4, hold +9.7 ps
the same at 5 ps                                           18.632   862 to 1,938 cells resized
leaves aimed at 45 ps of slew                              18.925   insertion 45 ps later; dropped
BUFx5, BUFx3 or BUFx6f leaves in larger clusters           18.695 to clock buffers 1.745 to 1.935 mW; dropped
                                                           18.859
the workload's port activity priced in place and repair    18.616
density 0.65, 0.70, 0.75, 0.80                             18.660,  data path down 0.2 mW from 0.70 on, clock
                                                           18.434,  buffers up 0.1 mW
                                                           18.367,
                                                           18.599
density 0.70 without the port activity                     18.791
the router's recovery with the small drives freed          --       taken back whole at every margin tried
own downsizing at 12 ps with small drives, density 0.75    17.820   setup +18.4, hold +6.6 ps
the same at density 0.70 (kept)                            17.846   setup +16.2, hold +9.8 ps
========================================================== ======== =========================================

Leaves of BUFx4 take a third less internal power than the BUFx6f that the
tree builder chose and half its input capacitance; the tree builder gives
them fewer sinks each (7.3 against 13.1), and the clock buffers still came
out 0.16 mW lower. The flops' clock power barely moves with slew, and the
clock pins' slew stayed at 40 ps at TT against a limit of 60 ps. Larger
leaves or larger clusters cost more than they saved. Denser placement
shortened the data path's wires. The router's own power recovery resized
under 2,000 cells in one step and took the whole step back when it cost
slack, so it recovered little; with the small drives freed it was taken back
every time. ``flow/power_recovery.tcl`` now downsizes cell by cell on the
routed database: each cell off the critical paths, most slack first, takes
the smallest master of its function and threshold voltage that keeps 12 ps
of setup on every path through it, the small drives (``*xp*``) being free
for this step alone. It then mends slew and load limits, routes the changed
nets again (10,816), pads hold on the extracted routes where a smaller cell
broke the 10 ps margin, and routes those nets again. 5,545 cells were
downsized in the kept build.

Power from run to run moved by about 0.1 to 0.2 mW with the placement, so a
remedy that moved the figure by less was not judged on one run. The power
test (the engine's ports in the workload, 2,048 cycles from cycle 5,782,
about three quarters butterflies as in the whole run) lowered the data path
by 0.18 mW at density 0.70 and was kept.

``bru_engine_lp`` (``make signoff-engine-lp``, eight threads) signed off with
every item but ``record`` passing, which waits for the record run: 17.85 mW,
setup +16.2 ps, hold +9.8 ps, drop 0.669%. Against release 1.1's ECO'd
engine, by class:

================================ ========= ========= ========
class                            1.1 mW    now mW    change
================================ ========= ========= ========
flip-flops                       4.500     4.438     -0.062
multipliers and reductions       3.575     2.903     -0.672
data path, other                 2.539     2.225     -0.314
clock buffers                    1.848     1.791     -0.057
RAM pins                         0.272     0.203     -0.069
clock gates                      0.247     0.238     -0.009
hold buffers, all groups         0.072     0.048     -0.024
logic                            12.780    11.642    -1.138
engine                           19.05     17.85     -1.21
================================ ========= ========= ========

The engine's registers are clocked later than in release 1.1 (mean arrival
217.1 against 203.6 ps at SS, 121.2 against 112.5 ps at FF), from the denser
placement and the smaller leaves.

Tile
----

The top's patch (``lowpower/top_clock_gates.patch``) gates 506 flops behind
17 clock gates of the wrapper: the engine ports' twiddle and modulus copies,
the modulus copies of the decomposer, spine adder and accumulator, the
register file's twiddle, modulus and step registers, the register bridge's
request and read data, and five of the sequencer's registers. Copies of a
value that changes only on a register write load only when it changes
(enable ``d != q``); registers written under an enable take that enable. Both
forms keep every register's value cycle for cycle. On the patched copy the
tile's locked bench passed (``make function-lp``), the step loop stayed at
10 cycles and the step at 7,169 cycles, and the four-state check passed.
Sign-off's mutants on the patched copy caught 25 of 30 in the full draw
(83.3%, the limit is 85%) and 20 of 20 in the control draw. Four survivors
also survive in release 1.1's tile; the fifth, a bank RAM's read enable held
at 1 in an engine, came into the draw with the changed netlist and is
power-only. No drawn mutant of the new gate logic survived. The bench is
locked, so this stays a miss to be listed.

A tile with BUFx4 leaves and the clock gates moved to the middle of their
registers took 9.24 mW in the top's logic against 10.25 (flip-flops -0.65,
clock buffers -0.41 mW), but its register tree came out at a mean of 336 ps
at SS, later than release 1.1's 325.3 ps. The tile's tree then became the
open problem:

=================================================== ============ ======== ======= ========== ==============
tile trial                                          mean SS, FF  setup    hold    power mW   flat func
=================================================== ============ ======== ======= ========== ==============
release 1.1's tree settings                         349.3, --    --       --      --         --
the same, gates in the middle of their registers    374.0, 206.9 --       --      --         --
LVT BUFx12f beside RVT, one RVT root delay buffer   316.6, 188.9 --       --      --         --
LVT BUFx12f beside RVT, no delay                    283.1, 171.5 -21.1    +6.6    98.39      --
the same, key inputs padded again after routing     283.3, 171.6 +15.5    +4.9    98.40      -35.4
RVT tree, key inputs padded again after routing     349.3, 195.7 +20.0    +4.8    97.88      +16.1
all-LVT tree, key inputs padded again               270.5, 164.7 +22.0    +4.3    97.79      -2.9
the same, one RVT BUFx4 root delay                  305.1, 183.1 +21.8    +4.3    98.08      -10.5
the same, one LVT BUFx4 root delay, port cells      295.4, 179.4 +20.3    +7.7    97.98      +9.8
held in the recovery (kept)
=================================================== ============ ======== ======= ========== ==============

With release 1.1's tree settings this build's tree is 25 to 50 ps later than
release 1.1's at SS, because the placement of the changed netlist differs;
with the 1.1 pins copied, the tree builder's own estimate was 355 ps against
336 ps for the same netlist with pins of its own choosing. LVT BUFx12f in
the upper levels bring the tree 65 ps earlier, but their delay grows less
from FF to SS than the RVT leaves', so the registers spread differently at
the two corners, and the flat timing, which counts both corners from one
reference register, failed on the key inputs and on the result port's
``res_ready``. With every level in LVT that spread is one threshold
voltage's, and the flat misses fell to the ``res_ready`` paths alone
(-2.9 ps), whose inverter and OAI21 the top's recovery had downsized because
the tile's own timing showed slack there. The kept tile holds the cells
between the ports and their registers out of the recovery (1,311 cells) and
delays the tree at its root by one LVT BUFx4, which brings the top's
registers 25 ps nearer the engines' (the engines' registers stand +70 ps
from their ports' at SS against +24 ps in release 1.1, because the engine's
own tree is later). The flat key inputs read +9.8 ps (func, SS) and +7.7 ps
(hold, FF).

Correction. The tree means in the table above are the layout flow's own, from
each trial's final tree report (``6_final/tree.rpt``, on the flow's
extraction). Release 1.1's 325.3 and 179.6 ps are ``make port-registers`` on
sign-off's parasitics, where the flow's report reads 324.2 and 178.3 ps for
the same tile. This record first compared the two and found the kept trial
0.2 ps inside release 1.1's at FF. On sign-off's parasitics (``make
port-registers PORT_REGISTERS_TILE_OUT=build/signoff/trials/M8``) the kept
trial reads 297.8 ps at SS and 181.9 ps at FF: 2.3 ps later than release
1.1's at FF, a miss of the review's row 24.

The project's flow scripts changed for this build only where a build's
settings ask for it. Release 1.1's engine and tile and release 1.2's engine
were rebuilt in scratch folders from this work's flow and equalled their
released DEF and GDS files byte for byte (SHA-256 against
``runs/release-1.1-layouts.sha256`` and ``runs/release-1.2-layouts.sha256``).
The grade's tile was not rebuilt.

Sign-off of both levels
-----------------------

After the trials the recovery also holds a smaller cell's output edge to
160 ps at SS in the tile: the first full run of ``bru_tile_lp`` failed
``electrical`` on eight pins of nets that BUFx2 drove to the key buffer's
RAMs (375 ps against the 320 ps limit), which the nets reached once routed
again. The run was stopped before it ended, and the tile was built again.

``make signoff-engine-lp SIGNOFF_RECORD=--record`` and ``make
signoff-tile-lp SIGNOFF_RECORD=--record`` (four threads in the layout, eight
jobs in sign-off) gave:

* ``SIGNOFF PASS bru_engine_lp: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
* ``SIGNOFF FAIL bru_tile_lp (not signed off): 29 passed; failed: mutants;
  not applicable: antenna, rebuilt, faults, record``. The mutant miss (83.3%,
  above) now stands in ``signoff/pending``, so the configuration's verdict
  becomes SIGNOFF OPEN, not PASS.

``make checks-lp`` passed: SLVT 0.00% at both levels, step loop 10 cycles,
four-state and scan shift on both levels, the engine's power rule in all 11
runs at 0.909 ns, both floorplan checks with their spares, the RAM power of
both levels, flat timing func +9.96 ps setup (SS) and +8.60 ps hold (FF),
shift +631.8 and +8.60 ps, scan links +9.8 ps (engine), +10.1 ps (tile) and
+9.8 ps (flat).

======================================== ========================= =========================
figure                                   release 1.1               first record run
======================================== ========================= =========================
engine power                             19.05 mW                  17.85 mW (goal 18.40)
engine setup, hold                       +30.7, +9.2 ps            +16.2, +9.8 ps
engine drop                              0.666%                    0.669%
engine cells at synthesis                18,487                    18,487
engine clock buffers, leaves             295                       448
engine hold buffers, key, RAM, scan,     188, 40, 278, 305         183, 50, 299, 295
other
tile power                               103.24 mW                 98.00 mW (goal 100.1)
top logic power                          10.25 mW                  9.77 mW
tile setup, hold                         +28.1, +7.5 ps            +19.6, +8.6 ps
tile drop                                1.52%                     1.42%
top cells at synthesis                   22,322                    22,745
top clock buffers, clock gates           597, 43                   576, 60
top hold buffers, key, RAM, scan, other  226, 22, 1,311, 450       328, 27, 1,107, 576
tile tree mean, SS and FF                325.3, 179.6 ps           298.1, 182.0 ps
key input registers less the mean, SS    -2.6 to +6.5 ps           -0.8 to +12.2 ps
key input registers less the mean, FF    -4.8 to +2.2 ps           -1.3 to +13.2 ps
flat func setup, hold                    +12.1, +7.4 ps            +9.96, +8.60 ps
step cycles                              7,169                     7,169
======================================== ========================= =========================

The top's power fell by 0.48 mW: the flip-flops by 0.62 mW from the new
gates, while the hold buffers outside the key, RAM and scan groups rose by
0.15 mW (576 against 450) and the RAM pins by 0.06 mW. The tile's total fell
mostly with the engines (4 x 1.21 mW). The release 1.1 column's engine
figures are the ECO'd engine's and the tile's the metal change's, from the
release 1.2 run, which rebuilt them byte for byte.

The tile's root delay
---------------------

With the tree's mean read on sign-off's parasitics, the signed-off tile
stood 2.4 ps later than release 1.1's at FF. On that tile's placed and
repaired tree (``4_cts``), with the flow's placement estimate, the root delay
buffer was swapped among LVT buffers: BUFx4 gave a mean of 309.6 / 189.0 ps
(SS / FF), BUFx6f 299.7 / 183.3, BUFx12f 301.3 / 184.4, BUFx3 302.7 / 184.6,
and the RVT BUFx4 318.5 / 191.9. The BUFx6f drives the root's load fastest,
so ``lowpower/tile.tcl`` now delays the root by one LVT BUFx6f with an aim of
290 ps. Trial T6 (the tile built again from floorplan with that setting,
four threads; the engine rebuilt with it equalled the signed-off engine's
DEF, ``ef34502b...``) gave, by ``signoff run --only
power,slack,electrical,clocks`` and the project's checks on it:

============================================ ================ ================
figure                                       record-run tile  T6
============================================ ================ ================
tile power                                   98.00 mW         98.03 mW
setup, hold at sign-off                      +19.6, +8.6 ps   +20.4, +8.5 ps
tree mean, SS and FF (``port-registers``)    298.1, 182.0 ps  288.4, 176.5 ps
key input registers less the mean, SS        -0.8 to +12.2 ps +0.1 to +8.2 ps
key input registers less the mean, FF        -1.3 to +13.2 ps -0.3 to +9.2 ps
flat func setup (SS), hold (FF)              +9.96, +8.60 ps  +5.77, +8.49 ps
flat shift setup (SS)                        +631.8 ps        +635.6 ps
scan links, engine / tile / flat             +9.8/+10.1/+9.8  +9.8/+10.5/+9.8
============================================ ================ ================

The flat figure's worst path is now the key input ``key_data[36]`` to its
capture register (+5.8 ps): a capture register clocked earlier leaves an
input path less time. The tree's mean is now 3.1 ps inside release 1.1's at
FF and 36.9 ps at SS. The release run builds and signs off this tile.

Hold padding on the global routes
---------------------------------

T6's split put 666 of the top's hold buffers, 0.238 mW, outside the key,
RAM and scan groups, against 450 and 0.061 mW in release 1.1. Walking each
chain back to its source (a scratch script on the routed database) found
256 of them on the read outputs of the key buffer RAM
``u_key_buffer.g_ram[3]``, each path with over 100 ps of hold slack at FF
both at global route (115.3 ps without the buffer) and once routed (134.7
ps with it); release 1.1's tile has none there. The router's hold repair on
the global routes had found 101 ends that missed the margin (the worst
-26.6 ps, scan inputs of the key port) and added 1,282 buffers, because it
also keeps hold in hand at ends that meet the margin. On T6's tree, the same
repair with only missed ends padded added 165 buffers, none on a RAM output.

The layout flow gained a setting for that (``route_hold_missed_only``, off
for releases 1.1 and 1.2), which the low-power tile sets. Trial T7 set it
for the repair on the global routes; T8 also for the repair after routing:

============================================ ================ ================ ================
figure                                       T6               T7               T8
============================================ ================ ================ ================
hold cells: global route, after routing      1,282, 403       149, 991         149, 161
hold cells in the final tile                 2,156            1,611            --
tile power                                   98.03 mW         97.82 mW         97.76 mW
setup, hold at sign-off                      +20.4, +8.5 ps   +20.8, +8.7 ps   +21.6, +4.3 ps
top hold buffers, other: cells, mW           666, 0.238       276, 0.039       --
top hold buffers, scan links: cells, mW      1,163, 0.041     1,000, 0.036     --
tree mean, SS and FF (``port-registers``)    288.4, 176.5 ps  288.0, 176.2 ps  --
key input registers less the mean, SS        +0.1 to +8.2 ps  -0.2 to +6.6 ps  --
key input registers less the mean, FF        -0.3 to +9.2 ps  -0.4 to +8.2 ps  --
flat func setup (SS), hold (FF)              +5.77, +8.49 ps  +7.00, +8.65 ps  --
============================================ ================ ================ ================

T8 saved another 0.07 mW but left 4.3 ps of hold at sign-off, under the
flow's 5 ps margin and release 1.1's +7.5 ps; T7 is kept, and the repair
after routing keeps its margin in hand.

Second record run
-----------------

With both tile settings committed (``735fc69``), ``make signoff-lp
SIGNOFF_RECORD=--record SIGNOFF_JOBS=14`` (four threads in the layout)
rebuilt the tile, whose DEF and GDS equal T7's byte for byte, signed both
levels off, ran the project's checks and the power split, and renewed the
tile's rows of ``runs/signoff.csv`` (the engine's, whose layout is the same,
came out unchanged):

* ``SIGNOFF PASS bru_engine_lp: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
* ``SIGNOFF OPEN bru_tile_lp (not signed off): 29 passed; open: mutants; not
  applicable: antenna, rebuilt, faults, record``, mutants 83.3% (25 of 30)
  in the full draw and 100% in the control draw, the same survivors as
  before

The tile: 97.82 mW (goal 100.1), the top's logic 9.60 mW, setup +20.8 ps,
hold +8.7 ps, drop 1.42%, 29,515 placed cells, tree mean 288.0 ps at SS and
176.2 ps at FF by ``make port-registers`` (release 1.1: 325.3 and 179.6 ps).
The project's checks passed as before: flat func +7.00 ps setup (SS) and
+8.65 ps hold (FF), shift +635.8 ps, scan links +9.8 ps (engine), +10.3 ps
(tile) and +9.8 ps (flat), SLVT 0.00%, step loop 10 cycles, four-state and
scan shift, the RAM power, the floorplan checks and the engine's power rule.
The release record sets these figures beside release 1.1's.

Open
----

- The tile's mutants fall to 83.3% on the patched copy, listed in
  ``signoff/pending``; ``bru_tile_lp`` is therefore not signed off.
- The first record run's tile tree stood 2.4 ps later than release 1.1's at
  FF (182.0 against 179.6 ps, both by ``make port-registers`` on sign-off's
  parasitics; the flow's own report read 179.5 ps, and this record first
  gave that figure against release 1.1's sign-off one). The kept tile's tree
  stands 3.4 ps inside it (176.2 ps).
- The release run of 1.3 from a clean checkout and its hand-off are recorded
  in ``runs/2026-12-27-release-1.3.rst``.
