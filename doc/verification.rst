Verification
============

Each level has a self-checking testbench, written from the specification
and the interface document against the bit-exact reference model in
``model/``: ``tb/bru_engine_tb.sv`` (eleven runs) and ``tb/bru_tile_tb.sv``
(eight runs). Their input and expected data are generated into
``tests/cases/`` by ``model/gen_engine_cases.py`` and
``model/gen_tile_cases.py`` from fixed seeds. The sign-off command runs
both benches on the RTL and on the netlists, and draws mutants of the RTL.
``make ci`` runs the benches, coverage and mutants of both levels.

The engine bench's run ``test=moduli`` covers the Booth recoding of
``q_h`` in the multipliers. The case generator picks eight primes whose
``q_h`` show every three-bit Booth window that a valid ``q_h`` can give, at
each of the eight digits, so every digit value occurs at every digit. The
run writes each modulus's forward table and runs a forward and a pointwise
phase on it, and it fails if the moduli that it loads miss a window.

The tile bench's run ``test=regs`` sweeps each reset alone, at its minimum
length, over every ``clk`` cycle of a register request at the mission
``clk_reg``: ``rst_n`` over a read of ``q_high``, a write of ``q_high`` and
a write of ``enable``, and ``rst_reg_n`` over a read and a write. A read that
comes back without ``aborted`` must hold the register's value.

The power rule of the specification (*Quillback-BRU specification*,
section *Power rule*) is checked by ``make check-power-engine``, which runs
every run of the engine bench with ``+power`` and with counters bound into
each working and twiddle RAM and each clock gate cell of the engine
(``tests/power/bru_engine_power_watch.sv``). The bench then checks every
cycle against ``busy`` and the input strobes, and it compares the reads of
each RAM and the clocks of each multiplier stage with the rule's table when
the next command or the end of the run closes a phase. It fails if it does
not find the engine's six RAMs, or finds clock gates other than the
engine's 35. The sign-off command's bench rules forbid a bench that reaches
inside the design, so the bench that sign-off runs carries no watch and
prints that the rule is not checked. ``make test-power-engine`` applies
``tests/power/bank_read_stuck.patch`` to a copy of the RTL and sees every
run fail.

The metal-only change of release 1.1 is verified on the patched copy
(``make eco-src-metal``). Its bench patch checks the status register's
``error`` bit after reset, after a key overrun, after each refused
configuration write, after each write-1-to-clear and with both error bits
set, in the runs ``test=errors``, ``test=regs`` and ``test=resets``.
``make function-metal`` runs sign-off's design and bench checks on the copy
in CI, and the configuration ``bru_tile_metal_eco`` runs every check on the
changed layout. The new bench checks fail on the released RTL, where the bit
reads 0 (19 failing checks in three runs), and on three hand-made mutants of
the patched line (the bit stuck at 1, an AND for the OR, and
``key_overrun`` alone), each in scratch copies that are not kept.
``eco/metal/find_fix.py`` chooses the spare cells and nets by simulating
both netlists on 4,096 random vectors, biased to the low addresses; the
choice is proved only by sign-off's equivalence of the final netlist with
the patched synthesis.

Mutants that no test catches
----------------------------

With the moduli run and the power check bound in, the engine bench caught
all 30 mutants of the all-modules draw and all 20 in control logic. The
sign-off command's bench does not hold the power watch, so in its own draw
(``runs/2026-12-26-release.rst``) the engine bench catches 28 of 30 and 18
of 20. The four survivors only cost power, and ``make check-power-engine``
catches each of them (table below): ``scan_en`` stuck at 1 at ``u_even``'s
operand gate, bank 3's ``read_even_bank == 2'(bank)`` stuck at 1, the
output register gate's reset term stuck at 1, and ``bank_load[3]`` stuck at
1. One more control mutant, the twiddle write gate's reset term stuck at 0,
is set aside by the sign-off command's rule. In the release draw the tile
bench catches 26 of the 30 mutants of the all-modules draw and all 20 in
control logic. Each survivor below was worked through the RTL, and no input
sequence that the interface allows changes an output in any cycle:

* Tile, read-out bank enable of the accumulator (``bru_acc``, bit 1 of the
  read-out demultiplexer inverted). Bank 1 is then read on the other three
  beats of each row and skipped on its own. All four beats of a row read
  the same address and nothing else uses the banks during read-out, so the
  bank's output register, which loads only on a read, already holds the
  word. The tile bench has no count of accumulator reads.
* Engine, the subtractor's ``>= q`` branch in engine 3's output subtractor.
  The branch needs an operand equal to ``q``, and that subtractor only ever
  sees values below ``q``.

The tile's draw also leaves a butterfly's ``multiply_valid`` stuck at 1 and
the twiddle fetch flag without its reset, both in one engine. The tile
bench carries no power check, and the engine bench now catches both (see
below).

Mutants caught by the moduli run and the power check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survived every earlier engine run. Each was applied by
hand to a copy of the RTL outside the repository, and the bench was built
on the copy with the power watch bound in. The earlier ten runs passed on
every one of them. The new bench fails on each, with the first message
shown. The unchanged RTL passes all eleven runs. Only the first row is
caught by the bench that sign-off runs, which has no power watch.

=============================================================================== ============ ========================================================================
mutant                                                                          failing runs first message
=============================================================================== ============ ========================================================================
``u_odd``'s ``q_h`` recoding, ``!window[0]`` inverted in the -2 term of digit 2 moduli       ``pointwise output beat 0: got 3bdbe1ad09c2f493, want 2281f79f8ae8b719``
``u_even.multiply_valid`` stuck at 1                                            all          ``u_even.u_side_gate.u_icg open while busy is 0``
``scan_en`` stuck at 1 at ``u_even``'s operand gate                             all          ``u_even.u_operand_gate.u_icg open while busy is 0``
reset term stuck at 1 in the output register's gate                             all          ``u_out_gate.u_icg open while busy is 0``
enable of key line gate 1 stuck at 1                                            all          ``g_key[1].u_gate.u_icg open while busy is 0``
``scan_en`` stuck at 1 at the input data gate                                   all          ``u_data_gate.u_icg open with in_valid 0``
``read_even_bank == 2'(bank)`` stuck at 1 in bank 3's read enable               all          ``forward phase read g_bank[3].u_ram.u_ram 2560 times, want 1280``
bank 0's RAM read enable stuck at 1                                             all          ``g_bank[0].u_ram.u_ram read while busy is 0``
inverse twiddle RAM's enable stuck at 1                                         all          ``u_twiddle.g_table[1].u_ram.u_ram read while busy is 0``
``bank_load[3]`` stuck at 1                                                     all          ``g_bank[3].u_gate.u_icg open while busy is 0``
twiddle fetch flag ``read_held`` without its reset                              reset        ``u_twiddle.g_table[0].u_ram.u_ram read while busy is 0``
=============================================================================== ============ ========================================================================

The same inversion at each of the other seven digits also fails the moduli
run. The other ten runs miss it at digits 2, 3, 4 and 6. The moduli check
itself fails when one modulus is swapped for another that misses windows
(``no q_high gives Booth window 100 at digit 0``).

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
* The power check runs on the RTL alone. The sign-off command's bench
  may not reach inside the design, so its gate-level runs and its mutants
  carry no power watch. On a netlist whose clock gate cells are simulated
  as inlined latches, the check would find no gate and check only the RAM
  reads (it prints ``no clock gate cell in this netlist``).
* The power check recognises a gate by its instance path below the engine
  (``u_data_gate``, ``u_key_gate``, ``u_twiddle_gate``, ``g_stage``,
  ``u_mul``). A renamed gate makes the count of 35 fail, not pass.
* A phase cut by ``rst_n`` has no read or clock count. Its cycles are still
  held to the rule for cycles with ``busy`` at 0.
* The moduli run does not run the inverse transform. The inverse's
  multiplies use the same recoded ``q_h`` in the same two multipliers, and
  the inverse runs at the three other moduli.
* The benches do not check ``scan_out``. Scan shift through every chain is
  checked by ``make check-scan-engine`` and ``make check-scan-tile`` on the
  stitched netlists.
* The spare cells' inputs are tied and their outputs open, so no bench
  exercises them; the floorplan checks hold their masters, places, ties and
  clocks. A spare flop's clock pin is on the tree, so it toggles and draws
  clock power in every cycle.
* ``eco/metal/drc_windows.py`` finds the window of each of a DRC run's
  window GDS files as the grid cell that holds the most centres of its small
  device shapes. A window that holds under 1,000 of them, or not five times
  as many in one cell as in any other (over a RAM, where only the edges of
  neighbouring cells reach), cannot be placed and is reported, not counted:
  40 of the 207 windows of the metal change's draw.
* While the changed nets are routed, every other net's wires stand as
  special wiring without pins, so the router reports about 257,000 markers
  between held wires. The splice judges only markers on changed nets and
  fails on any but a branch touching the net that it joins; the layout's
  DRC is sign-off's.
* The scan shift simulation runs without delays. The timing of every scan
  link on the extracted layout is checked by ``make scan-links`` (engine,
  tile and flat, at SS and FF, with ``scan_en`` free), and its slack is
  the worst over both corners, not each corner's own.

* In the 1.2 GHz grade, the layout flow times the key stream's inputs with
  both corners loaded, so their budgets count from one register chosen for
  both corners, where sign-off takes the register nearest each corner's own
  mean. The flow reads those paths' setup about 15 ps worse than sign-off,
  and its last hold repair there is allowed to take setup slack
  (``flow/tile/route_repair.tcl``); only sign-off's reading counts.
* The grade's setup repair frees SLVT only in a second pass, held to the
  cells of paths that still fail. In the grade's engine the first pass
  closed every path, so it holds no SLVT cell; the tile holds 3.

* The low-power build's top patch (``lowpower/top_clock_gates.patch``)
  changes the tile's part of sign-off's mutant draw. On the patched copy the
  tile's locked bench caught 25 of 30 mutants in the full draw (83.3%,
  against a limit of 85%) and 20 of 20 in the control draw. Four survivors
  also survive in release 1.1's tile. The fifth, an engine bank RAM's read
  enable held at 1, changes only power; the project's power check
  (``make check-power-engine``) catches that kind of mutant in the engine's
  bench, not in the tile's. The bench is locked, so no test was added.
* Each gate of that patch keeps every register's value cycle for cycle,
  either by loading a copy only when its source differs or by taking the
  register's own write enable. A gate held open changes only power, so a
  functional bench cannot catch it. The seven changed modules were compared
  with their originals by the equivalence checker, from reset with
  ``scan_en`` at 0, in a scratch run that is not part of the project's
  checks.
* The power test that prices power in the engine's placement and repair
  plays 2,048 cycles of the engine's workload (part of a pointwise phase and
  an inverse transform), not the whole run. Sign-off's power figure comes
  from the whole workload.
* The power recovery's downsizing keeps 12 ps of setup on the paths through
  each changed cell in the engine by the layout flow's timing, which reads
  the engine some 10 ps worse than sign-off; after the changed nets are
  routed again the flow reads about 5 ps less.
* The low-power tile's tree was first judged against release 1.1's mean
  arrival by the layout flow's own tree report, which reads the tile's
  registers about 1 ps (release 1.1) to 2.5 ps (the low-power build) earlier
  than ``make port-registers`` on sign-off's parasitics. Judged so, a tile
  whose tree stood 2.4 ps later than release 1.1's at FF was recorded as
  0.1 ps inside it. Only the ``port-registers`` reading counts, and the
  flow's aim for the root delay is a placement estimate that the routed tree
  does not meet exactly.
* The router's hold repair keeps hold in hand at ends that already meet the
  margin unless told to pad only the ends that miss it. In the low-power
  tile it so padded all 256 read outputs of a key buffer RAM, whose paths
  had over 100 ps of hold slack, with 1,282 buffers at global route. The
  build's repair on the global routes now pads only missed ends; the repair
  after routing still keeps its margin in hand, as in release 1.1, whose
  layouts were built with both repairs keeping hold in hand.

* The balanced-scan build's key inputs are padded for hold on estimated
  wires at the tree stage, on the global routes and after routing, and the
  extracted routes leave them some 20 ps of hold at FF above the margin.
  The build's trim stage takes hold buffers back on the extracted routes,
  read in the flow's session with both corners loaded, until 8 ps would be
  left; it takes buffers from the register's end in whole cells and routes
  the joined nets again, so the slack after the stage differs from the
  reading by the new wires. Sign-off read +12.9 ps on these inputs after it.
* The balanced-scan build's chain rule (the tile floorplan check with
  ``--netlist``) traces the chains through the engines' own netlist and
  judges lengths alone; that each flop sits on exactly one chain and that
  chain ``4e + c`` passes engine ``e``'s chain ``c`` are judged by the scan
  shift check (``scripts/scan_chains.py``).
* The stitch of the segments puts flops of different clock gates next to
  each other more often than the released stitch, and the tree stage's hold
  repair first added 1,168 cells with release 1.1's clock settings against
  735 with the released stitch. With the build's LVT tree the final layout
  holds 1,020 hold buffers on scan links against 1,311 in release 1.1's
  tile; no stitch that groups flops by clock gate was tried.

* The area build's tile keeps 8 ps of hold on the key inputs after the trim
  stage in the flow's view, and sign-off reads +2.5 ps there, 5.5 ps lower,
  where release 1.4's tile read 4.9 ps higher. The trim margin was carried
  from release 1.4 and not tuned for this layout. A trial with a 16 ps margin
  took one buffer off instead of 48 and read +9.3 ps of hold at sign-off, with
  the flat key-input setup down from +37.8 to +18.0 ps; it was not carried
  into the release (*Area build, 2026-12-27*).
* The area build's pins are placed by the build's own script in release
  1.4's order. Sign-off's frozen check judges the order along each edge and
  the routed layout judges their access; no check compares the pins' places
  with an accelerator floorplan, which is laid out for 405 um tiles by the
  integrator.
* The area engine's floorplan check holds its RAMs' pin edges to the
  arrangement that the settings name. It is seen to fail on the unit case
  (``tests/test_check_floorplan.py``, a bank turned from its arrangement)
  and not on a full engine layout.

What sign-off leaves out
------------------------

The sign-off runs of ``runs/2026-12-26-release-1.1.rst`` passed with these
notes, each a part of the design that the sign-off command did not judge,
or judged only in part, and the release 1.2 run's seven sign-offs
(``runs/2026-12-26-release-1.2.rst``) with the same notes. None is checked
in full by another run.

* DRC runs the deck on a sample of windows: 36 of the engine's 132 and 207
  of the tile's 1,035 in each draw. The release run made one draw on each
  layout, and one seeded draw more on the metal change's layout, so that
  every window that its new wires cross was in two passing draws. No run
  covered every window. Markers in rules that the kit's stock blocks also
  break (12 rules at the engine, about 15,300 to 15,600 markers; 16 at the
  tile, about 257,000) are not judged. One of them, V1.S.4, first appeared
  with the spare cells (7 markers at the engine, 30 at the tile).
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
* The metal change's frozen check holds the base layers and every layer and
  cut from V3 up to the ECO'd tile's DEF. M1 to M3 are not held, so wires
  of untouched nets there are held by the change's own flow, which splices
  the new routes into the DEF and leaves every other net's text as it was.
* Equivalence is proved with ``scan_en`` at 0, and the scan outputs are not
  compared. Scan shift is simulated by ``make check-scan-engine`` and
  ``make check-scan-tile`` (without delays), and every scan link is timed
  by ``make scan-links``.
* Power activity comes from a simulation without cell delays, so glitch
  power is left out.
* Mutants: 107 control-logic mutants of the engine were set aside by the
  command's rule, without proof, and redrawn (each changes only a RAM's idle
  pins, unused reads, the order of words, or scan mode).
