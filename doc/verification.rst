Verification
============

Each level has a self-checking testbench, written from the specification
and the interface document against the bit-exact reference model in
``model/``: ``tb/bru_engine_tb.sv`` (ten runs) and ``tb/bru_tile_tb.sv``
(eight runs). Their input and expected data are generated into
``tests/cases/`` by ``model/gen_engine_cases.py`` and
``model/gen_tile_cases.py`` from fixed seeds. The sign-off command runs
both benches on the RTL and on the netlists, and draws mutants of the RTL.
``make ci`` runs the benches, coverage and mutants of both levels.

Mutants that no test catches
----------------------------

The figures are those of the last mutant runs in CI. The engine bench
catches 27 of the 30 mutants of the all-modules draw and the tile bench 26
of 30; both catch 18 or more of the 20 in control logic. Each survivor below
was worked through the RTL, and no input sequence that the interface allows
changes an output in any cycle:

* Tile, read-out bank enable of the accumulator (``bru_acc``, bit 1 of the
  read-out demultiplexer inverted). Bank 1 is then read on the other three
  beats of each row and skipped on its own. All four beats of a row read
  the same address and nothing else uses the banks during read-out, so the
  bank's output register, which loads only on a read, already holds the
  word.
* Engine, a butterfly's ``multiply_valid`` stuck at 1 (seen in both draws).
  It only keeps the multiplier's clock gates open. The operand registers
  still load with their valid, so the free-running stages recompute the
  values that the gated ones hold. It costs power only.
* Engine, the clock gates' test enable or reset term stuck at 1, a RAM read
  enable stuck at 1, and a bank output register's load stuck at 1. They
  open gates, or add reads and loads whose data no later stage takes.
* Engine, the twiddle fetch flag without its reset. It adds one twiddle read
  in the first cycle of an engine reset taken during a stage, and the word
  is read again before any twiddle is used.
* Engine, the subtractor's ``>= q`` branch in engine 3's output subtractor.
  The branch needs an operand equal to ``q``, and that subtractor only ever
  sees values below ``q``.
* Engine, one bit of the Booth recoding of ``q_h`` in one multiplier. The
  bench's moduli never give that digit value. The multiplier's own unit
  bench (``tests/unit/engine/``) draws moduli until every digit value has
  occurred, and catches it.

Known weaknesses
----------------

* The RTL's assertions can fire in the first two clock edges of a two-state
  simulation that starts from random register values, before the reset
  synchronizer asserts. Four-state runs and runs from zeros are clean. The
  engine's RTL therefore holds no assertion: its bank, schedule, address
  and twiddle checks are in ``tests/assertions/bru_engine_checks.sv``,
  bound into the engine by the project's own benches, because the tile's
  gate-level runs in sign-off simulate the engine as its RTL. Those
  gate-level runs therefore carry none of the engine's checks. The twiddle
  check (a table word written in the cycle that reads its table) is seen
  to fire on a bad input by ``tests/unit/engine/bru_twiddle_collision_tb.sv``
  in ``tests/unit/engine/run.sh``.
* The engine bench never sends more beats than a phase takes, and never
  sends a sum in the same cycle as its product.
* The benches do not check ``scan_out``. Scan shift through every chain is
  checked by ``make check-scan-engine`` and ``make check-scan-tile`` on the
  stitched netlists.
* The scan shift simulation runs without delays. The timing of every scan
  link on the extracted layout is checked by ``make scan-links`` (engine,
  tile and flat, at SS and FF, with ``scan_en`` free), and its slack is
  the worst over both corners, not each corner's own.

What sign-off leaves out
------------------------

The sign-off runs of ``runs/2026-12-26-rebuild.rst`` passed with these
notes, each a part of the design that the sign-off command did not judge,
or judged only in part. None is checked in full by another run.

* DRC runs the deck on a sample of windows: 36 of the engine's 132 and 207
  of the tile's 1,035 in each draw. Eight draws of the frozen tile, four of
  the ECO'd tile and four of each engine have passed
  (``runs/2026-12-26-drc-draws.rst``); draws may repeat windows, their
  union was not counted, and no run covered every window. Markers in rules that the kit's stock blocks also
  break (12 rules at the engine, about 14,900 markers; 15 at the tile,
  about 256,000) are not judged.
* The RAMs are black boxes in DRC and LVS, taken as their LEF pins. Their
  timing views are typical only, so paths that touch them are estimates at
  SS and FF, and their power is only what their Liberty and the
  configuration's macro power give, so power and static drop are
  estimates. ``make check-ram-power-engine`` and ``check-ram-power-tile``
  hold each RAM's reported power to the specification's figure.
* The kit has no LVS deck: the GDS's metal and vias are traced to the
  cells' pins, and no device is extracted. At the tile each engine is
  traced to its pins and not checked inside; it is checked at its own
  level.
* One set of RC rules serves both the slow and the fast corner. Nets with a
  non-default rule are held to the technology's spacing, not to the rule's.
* At the tile each engine is timed by its timing views, not flat. The
  project's ``make flat-timing`` and ``make scan-links`` time both levels
  flat with each engine's own parasitics.
* ``rst_n`` and ``rst_reg_n`` at the tile are timed by their maximum delay
  alone, with no port budget.
* Crossings: structure only; Gray coding, pulse widths and data stability
  are left to the benches. Shift mode was not searched for crossings. An
  input that the constraints time against a clock is taken as synchronous.
  At the tile the crossing entry of the scan inputs is listed with a
  reason and not verified.
* The ECO'd tile's frozen check starts from the frozen tile's final netlist
  and judges its ports, logic, netlist and clock tree. Its pins, pin order,
  outline and placement are compared by ``make eco-tile``, which compares the
  reassembled DEF with the frozen one byte for byte and prints whether they
  are equal. The sign-off command refuses a start DEF that equals the final
  one.
* Equivalence is proved with ``scan_en`` at 0, and the scan outputs are not
  compared. Scan shift is simulated by ``make check-scan-engine`` and
  ``make check-scan-tile`` (without delays), and every scan link is timed
  by ``make scan-links``.
* Power activity comes from a simulation without cell delays, so glitch
  power is left out.
* Mutants: 107 control-logic mutants of the engine were set aside by the
  command's rule, without proof, and redrawn (each changes only a RAM's idle
  pins, unused reads, the order of words, or scan mode).
