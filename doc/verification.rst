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
