Area tile key inputs and record runs, 2026-12-28
================================================

What was run after release 1.6's run (``runs/2026-12-28-release-1.6.rst``)
on its layouts, and on the area tile rebuilt at commit ``8f97bae``. Every
run used 4 threads.

Cause of the area tile's hold miss
----------------------------------

The key inputs' port budgets count from the register nearest the mean clock
arrival of the tile's registers. The flow's sessions after routing (repair on
the extracted routes, the key input trim, the port buffer step and the final
report) read the constraints before the extracted parasitics, so the
register was chosen from clock arrivals without parasitics. A scratch timing
session on the area tile of the release run, outside the project, read the
worst key input hold at FF as follows:

=================================================== ============== ==============
session                                             hold at FF     setup at SS
=================================================== ============== ==============
both corners, constraints first (as the flow)       +7.7 ps        +114.8 ps
both corners, parasitics first                      -10.0 ps       +136.6 ps
fast corner alone, parasitics first                 -10.2 ps       (not timed)
sign-off                                            -11.1 ps
=================================================== ============== ==============

The same session on the other tiles of the run read the key inputs' hold
within 2.3 ps between the two orders: ``bru_tile`` +8.8 against +6.6 ps,
``bru_tile_1200`` +6.2 against +7.0, ``bru_tile_lp`` +5.9 against +5.4,
``bru_tile_scan`` +5.3 against +7.6.

Change and trial
----------------

Commit ``8f97bae`` adds the flow setting ``parasitics_before_constraints``,
which the area build sets, so that its sessions after routing read the
parasitics first. The other builds keep the first order and their layouts.
The area tile, rebuilt from the route stage in a copy of the release run's
build folder, took 55 hold buffers off its key inputs in the trim stage and
put one port buffer on ``res_ready``; the flow's final report read setup
+30.5 ps at SS and hold +7.8 ps at FF, and the scratch session read the key
inputs at +7.9 ps (both corners) and +8.9 ps (fast corner alone) of hold.
Sign-off's timing alone then read setup +35.9 ps and hold +8.3 ps.

The balanced-scan tile, rebuilt in the same folder from its tree stage
because the flow's settings file had changed, gave the same DEF as the
release run (sha256 ``b6bace0e``).

Record runs
-----------

============================ ================ ========= ========= ========== ============ =========
configuration                layout           setup     hold      cell area  wire length  power
============================ ================ ========= ========= ========== ============ =========
``bru_tile_scan``            ``5b8326c``      +43.5 ps  +6.6 ps   4572.6 um2 410,823 um   103.22 mW
``bru_tile_1200``            ``1602731``      +10.8 ps  +5.5 ps   4707.2 um2 407,899 um   113.86 mW
``bru_tile_area``            ``8f97bae``      +35.9 ps  +8.3 ps   4453.0 um2 385,508 um   104.97 mW
============================ ================ ========= ========= ========== ============ =========

Each gave SIGNOFF PASS, 30 passed, with ``--record``, which renewed its rows
in ``runs/signoff.csv``. The area tile's drop was 1.44% on VDD and 1.10% on
VSS. The DEF sums: scan ``b6bace0e``, 1.2 GHz ``d180bb68``, area
``e63c9ae8``.

After the 1.2 GHz record run, ``make signoff-1200`` went on to the project's
flat timing check, which failed: worst setup at SS -7.8 ps, on the key input
``key_data[35]`` to its capture register, in the flat netlist of the tile and
its four engines with extracted parasitics; worst hold at FF +5.5 ps. Sign-off
times the engines by their views and read +10.8 ps. This is open.

The area build's own checks (``make checks-area``) on the rebuilt tile and
its record run passed: floorplan, spares, RAM power, scan links at both
levels and flat, port registers, the chain map, and flat timing in both modes
(mode func: worst setup at SS +15.3 ps on ``key_data[43]``, worst hold at FF
+9.4 ps; key inputs' worst hold at FF +50.5 ps). The flat check's key input
hold reads 42 ps above sign-off's here. With both corners loaded and the
engines' registers among the tile's, its port budgets may count from another
register than sign-off's; that was not checked, and it may also explain the
1.2 GHz tile's flat key input setup miss.

Not run
-------

* A release run in one pass at one commit.
* The low-power checks, power splits, metal DRC draw and windows check, port
  registers, hand-offs and the pictures of the 1.2 GHz, low-power,
  balanced-scan and area tiles.
