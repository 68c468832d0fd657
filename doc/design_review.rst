Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and again later from the requirements and
the plan alone. The plans of releases 1.1, 1.2, 1.3, 1.3.1, 1.4 and 1.5 had
reviews of their own, given in the last six sections. The plan for release
1.3.1 was withdrawn. Each finding below is a case worked through
the plan that fails, with the fix that the specification now carries and the
test or run that covers it. A row whose cover is "open" has no test yet and
is listed as a miss in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The inverse transform's last stage pairs ``j`` with ``j + 512``, which
       share an accumulator bank (``j mod 4``). Streaming results as they
       come doubles the stage and the step passes 7,600 cycles.
     - high
     - The last stage emits normal order, two a cycle, in two passes. The
       accumulate writes an odd number of cycles after it reads.
     - bank assertion in ``bru_acc``; ``FIGURE step_cycles`` of the tile
       workload
   * - 2
     - A key row completes while all four serializers read in lockstep. With
       a fabric round trip of 3 mod 4 cycles every row write meets a read,
       and a single row register is overwritten by the next beat.
     - high
     - Two row registers; serializer reads win and a write slips one cycle.
     - tile bench, key stream at four consecutive fabric latencies and with
       random credit gaps
   * - 3
     - ``BUTTERFLIES = 1`` is accepted but cannot meet 7,600 cycles a step.
     - medium
     - This release sets 2. A one-butterfly build is a derivative with its
       own goal.
     - sign-off goal ``bench_step_cycles``
   * - 4
     - Credits and framing are lost across resets: a fabric whose
       synchronizer releases a cycle later misses the first credit, and
       ``rst_n`` alone in mid-step hands out old credits again.
     - high
     - ``rst_n`` is the slice reset shared with the fabric and partners;
       credits start 16 cycles after the release; a beat without credit is
       dropped and flagged; shift is entered and left under a joint reset.
     - tile bench: partner release skewed by 0 to 3 cycles, ``rst_n`` alone
       in mid-traffic, a beat without credit, an access in the first cycle
       after each reset
   * - 5
     - A ciphertext can start before software has written ``q_h``, ``n`` and
       the twiddles, and twiddle writes can meet the engines' reads.
     - high
     - Enable bit, reset to 0, holds ``ct_ready`` low; configuration and
       twiddle writes while enabled are ignored and flagged; idle status;
       ``n`` latched per ciphertext.
     - tile bench: ciphertext offered before enable; writes while enabled
   * - 6
     - With ``scan_en`` held at 1, an ICG passes no edge in the timer, so the
       flow repairs no hold on scan links behind clock gates.
     - medium
     - The flow's constraints leave ``scan_en`` free; only the sign-off shift
       constraints hold it at 1.
     - shift-mode hold at the fast corner in sign-off; scan shift simulation
   * - 7
     - A register behind a closed clock gate never sees its synchronous
       reset, so an engine's phase register can hold an illegal code.
     - medium
     - The gate's enable is the functional enable OR the synchronized reset.
     - four-state reset check; gate-level simulation from all ones
   * - 8
     - Two products of exactly ``q`` make an adder with one correction return
       ``q`` for ``q + q``.
     - medium
     - Every modular adder handles sums up to ``2q`` and returns ``[0, q)``.
     - engine and tile benches with every key coefficient equal to ``q``
   * - 9
     - The fakeram views' placeholder power is added to the specification's
       RAM power, and the tile's drop budget is spent before any cell draws
       current.
     - high
     - The flow and sign-off read copies of the RAM views without power
       tables, made by ``scripts/strip_ram_power.py``.
     - sign-off power and ir figures; own check of each RAM's power
   * - 10
     - Four key RAMs in a 160 um spine leave channels of about 10 um, which
       get no taps.
     - medium
     - Spine about 195 um, outline 450 x 225 um in whole bump pitches;
       channels beside macros at least 14 um or free of cells.
     - floorplan check in CI; sign-off placement
   * - 11
     - The size check allows 1.5 times a planned size that is already twice
       the estimate.
     - medium
     - No change to the limit. The outline is set from the synthesized area
       at RTL freeze, and the README reports the counts against the
       estimates.
     - sign-off size check; README table
   * - 12
     - The twiddle RAM has no write mask, so writing one twiddle rewrites its
       word.
     - medium
     - Twiddles are written a whole word at a time through lane staging; the
       interface gives the outcome of a partial word.
     - engine bench, partial and full twiddle words
   * - 13
     - A reduction written as ``m = 2^16 - T_low`` returns ``q`` for a zero
       product.
     - medium
     - Each iteration takes ``m = (-T) mod 2^16``.
     - model self-check; engine bench with zero operands

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Shift sign-off holds ``scan_en`` at 1, so a scan link between two
       flops behind one ICG is timed in neither mode, and a hold miss on it
       after routing or the ECO goes unseen.
     - high
     - Shift timing is also run with ``scan_en`` free on the extracted
       layout, per level and flat, at both corners, and fails where a scan
       flop has no clock or an SI pin has no hold check.
     - ``make scan-links`` and ``make scan-links-eco`` (``scripts/scan_links.tcl``)
       on sign-off's final netlists and extracted parasitics of the engine,
       the tile with the engine's views, and both flat, at SS and FF, with
       the shift constraints less their case analysis on ``scan_en``. It
       fails on a scan flop without a clock, a scan input without a hold or
       setup check, or a negative slack. ``make test-scan-links`` shows it
       failing on gates that pass no edge and on 100 ps more hold
       uncertainty. Figures in ``runs/2026-12-26-signoff.rst``.
   * - 15
     - Clearing ``enable`` during a ciphertext either hangs the tile (no mask
       beat is taken) or lets configuration change while it is in use.
     - high
     - ``enable`` is set-only and cleared only by ``rst_n``; configuration
       writes are taken only while it is 0, when no ciphertext can be in
       progress.
     - tile bench: writing 0 to ``enable`` and configuration writes while
       enabled
   * - 16
     - After reconfiguration the key buffer still holds a step of keys made
       for the old modulus, and every later step uses the keys of the step
       before.
     - high
     - Reconfiguration needs ``rst_n``, which empties the key buffer and
       restarts the credits; the fabric restarts its stream at step 0.
     - tile bench: ``rst_n`` alone in mid-traffic, then a correct ciphertext
   * - 17
     - ``rst_n`` alone while a register write's acknowledge is crossing
       clears the core side, the requester still holds the request, and the
       write is carried out again with the configuration at reset values.
     - high
     - ``rst_n`` is synchronized into ``clk_reg``. A request under way at a
       core reset is acknowledged after the release without being carried
       out and sets ``aborted``; new requests are taken only when both sides
       are idle.
     - tile bench: both resets and each alone, swept over every cycle of a
       register transfer

Review of the release 1.1 plan
------------------------------

The plan for spare cells and a metal-only change was reviewed from the
requirements, the plan and release 1.0. Its findings are numbered on from the
second review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The frozen comparison's ``layers`` named the fix's own layers, but
       what it names is held unchanged. The check would fail on the fix's
       new wires and leave every other layer unjudged, so a touched net
       rerouted onto M5 would pass.
     - high
     - ``layers`` names every layer and cut that the fix leaves alone (V3 and
       up); the fix's layers (M1 to M3) are stated in the specification and
       the run record.
     - sign-off frozen check of ``bru_tile_metal_eco``
   * - 19
     - Spare flops fixed before placement pass the scan swap at the end of
       the floorplan stage, become scan flops, and are stitched into a chain
       behind the stitch's buffer and hold repair, so something touches a
       spare after all.
     - high
     - Spares are inserted after the first global placement, after the
       swap; the stitch skips ``spare_*``; spare flops stay plain and off the
       chains and are listed by name in the scan chain check.
     - scan shift simulation and scan-link timing of both levels; the spare
       check of both floorplan checks (masters, places, ties, open outputs,
       flops off the chains and on the tree); ``make test-scan`` on a plain
       flop that is no spare
   * - 20
     - The ECO's make include applies every patch in ``eco/`` to a copy with
       only the engine's sources, so a tile patch there fails and stops
       ``make signoff`` at the engine ECO.
     - high
     - The tile's patches stand in ``eco/metal/`` and are applied after the
       engine's, to a copy of their own with the tile's RTL, documents and
       bench (``make eco-src-metal``).
     - ``make signoff`` from a clean checkout
   * - 21
     - DRC runs on a fifth of the windows with a fixed default seed, so a fix
       whose wires cross four windows escapes every draw with a probability
       of about 41%, and the metal change could pass with its new metal never
       checked.
     - high
     - Seeded DRC runs of the changed layout until every window that the new
       wires cross has been in a passing run, or the undrawn windows are
       listed.
     - ``make drc-draws-metal`` and ``make check-drc-windows-metal``; the
       windows and seeds in the release record
   * - 22
     - The kit has no 2:1 mux; 8 engine groups of about 13 cells are 0.55% of
       its cells, not 1%; 20 spine groups leave cells about 35 um from a
       group; spare flops on ``clk`` alone force a new crossing for a fix in
       the register port; the hand-off's flat reports would be those of the
       unchanged tile.
     - low
     - AO22 and AOI22 in place of a mux; group counts from the row geometry;
       a ``clk_reg`` spare flop in the register strip; flat timing and scan
       links of the changed tile in the own checks and its hand-off folder.
     - floorplan checks of both levels (group distance); ``make
       flat-timing-metal`` and ``make scan-links-metal``

Review of the release 1.2 plan
------------------------------

These findings come from the review of the plan for release 1.2, which adds
the 1.2 GHz speed grade. They are numbered on from the release 1.1 review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The plan gave the edge ports' registers a clock of their own with a
       short insertion delay. Sign-off counts port budgets from the mean
       clock arrival at the level's registers and holds every port register
       within 30 ps of it (ASAP7). A group at about 150 ps against a mean of
       about 343 ps at SS breaks that bound at both corners, and it moves the
       key input's capture edge 190 ps earlier, which leaves about 80 ps of
       the 264 ps that the plan gave the key input.
     - high
     - The port registers stay on the main tree, within a few picoseconds of
       the mean. The margin comes from placing them beside their pins and
       taking them out of the tree's late tail, which set the hold padding at
       FF.
     - sign-off's clocks check (port skew) and setup and hold of
       ``bru_tile_1200``; flat timing of the grade
   * - 24
     - The engine's static drop, 0.666 to 0.737% at 1.1 GHz, scales to 0.727
       to 0.804% at 1.2 GHz against its 0.75%, before SLVT leakage is added.
       The one remedy measured, a denser M5 grid, cost 13 ps of setup, so the
       engine needs about 64 ps rather than 50, and a grid settled after SLVT
       repair undoes that repair.
     - medium
     - The engine's grid is settled first. A remedy where the drop peaks is
       tried before a denser grid everywhere, and its setup cost is measured.
       Timing repair follows.
     - sign-off's ir check of ``bru_engine_1200``; the grade's engine run
       record, before and after the grid change
   * - 25
     - Scaling the key stream budget to 65% of the new cycle (542 ps) breaks
       the drop-in. The fabric's route is the same wire at 1.2 GHz and still
       takes 590 ps, so a tile closed at 542 ps is 48 ps short on every key
       beat and credit in the accelerator, and 34 ps short on the ciphertext
       and result ports.
     - medium
     - Budgets stay in picoseconds, 590 ps for the key stream (71% of the
       cycle) and 410 ps for ciphertext and result. The key input then has
       216 ps inside the tile.
     - sign-off setup and hold of ``bru_tile_1200`` under these budgets;
       flat timing of the grade
   * - 26
     - A grade patch in ``eco/`` would be taken by the release 1.1 engine
       ECO's rule, which applies every ``eco/*.patch`` in sorted order, and
       the 1.1 layouts would be rebuilt from other RTL. Nothing compared
       their checksums, and the record check allows 2% of the period, so all
       five 1.1 configurations could still pass under ``--release`` with
       changed layouts.
     - medium
     - The grade's patches and settings stay out of what the 1.1 rules read
       (``grades/1200/``). ``make signoff`` compares the DEF and GDS
       checksums of the 1.1 layouts with the release 1.1 run record.
     - ``make check-layout-sums-1.1``, seen to fail once on a changed DEF;
       the release 1.2 run
   * - 27
     - The tile's bench catches 26 of 30 mutants, which is exactly the bar.
       An RTL patch for the grade changes its part of the mutant draw, a
       single new survivor fails the grade, and the usual answer, a better
       test, is barred because the bench is locked. The bench's runs were
       also outside the lock.
     - low
     - Mutants are run on the patched copy before a grade patch lands. A
       survivor stays listed, and the new test is put forward for admission
       to the locked bench. The two design files whose runs the grade repeats
       are locked, and the grade's bench entries must equal theirs.
     - sign-off's mutants check of ``bru_engine_1200`` and
       ``bru_tile_1200``; ``make check-grade-bench`` in CI, which compares
       the grade's bench entries with the locked ones

The review also checked the following and found them sound. The budget
arithmetic and the scaling of RAM power hold, as do the engine's starting
setup deficit of about 45 to 51 ps and the tile's static drop at 1.2 GHz
(about 1.66% of its 1.75%, before leakage). The benches read ``+period_ns``
from the design file, so the locked benches and the power workload run at
0.833 ns. The SLVT share script counts each level's own cells. Shift and
``clk_reg`` stay at 5 ns, so the synchronizers' bounds still hold. The ECO
copies write only under ``build/`` and rewrite no locked file, and the frozen
comparison accepts a start DEF from another build.

Review of the release 1.3 plan
------------------------------

These findings come from the review of the plan for release 1.3, which adds
a low-power build of the 1.1 GHz product. They are numbered on from the
release 1.2 review, and are rows 24 to 27 of the plan's own table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The plan held the flat timing to +10 ps on the key inputs, which read
       +12.1 ps flat in release 1.1 and +28.1 ps at sign-off, because the
       flat script counts both corners from one reference register. A key
       input loses about 10% of any rise in the tile tree's insertion to the
       derates on its two clock paths and needs more padding at FF, so leaf
       buffers that lengthen the tree by 10 ps at SS cost about 2.3 ps. The
       tile would pass every trial reading and fail flat.
     - high
     - The flat timing keeps 0 or better, as before. The tile tree's mean
       insertion stays no later than release 1.1's at both corners, and each
       tile trial is judged by the flat key-input figure as well as by
       sign-off's.
     - flat timing of the low-power tile, read at every tile trial; the
       record's table of key input registers and tree insertion
   * - 29
     - The plan allowed an RTL clock gate for power in the engine. The locked
       engine bench counts exactly 35 clock gates in every power run and
       fails with any added, so the patched engine would fail its bench.
     - medium
     - RTL changes for power are limited to the top, and the engine's RTL
       stays as released.
     - the locked engine bench's power runs on the low-power engine
   * - 30
     - The plan listed LVT returned to RVT as a power remedy. Sign-off
       measures power at the typical corner (0.7 V, 25 C), where leakage is
       about a nanowatt a cell. Moving all 21,543 engine cells from LVT to
       RVT would save under 0.03 mW of the 0.65 mW sought, while each swap
       costs about 10 ps at SS.
     - medium
     - Threshold voltage is no remedy. LVT stays where it buys setup, and the
       saving comes from the clock network and from the data path's
       switching and internal power.
     - the power split before and after in the run record; the power
       recovery keeps each cell's threshold voltage
   * - 31
     - The plan expected fewer hold buffers from a smaller skew. The key
       inputs' registers already sit within 5 ps of the mean at FF, and
       their padding comes from the derates on the clock paths. The engine's
       RAM inputs are met by early RAM clocks, and clocking them with the
       leaves raised the hold cells from 480 to 1,191. The plan also both
       kept and lowered the hold margins.
     - low
     - Hold padding is read by group from the per-instance file. The
       key-input and RAM-input padding stay, and release 1.1's hold margins
       are kept.
     - the per-group hold-buffer counts before and after in the run record;
       sign-off hold of both levels

Review of the release 1.3.1 plan
--------------------------------

These findings come from the review of the plan for release 1.3.1, which
dealt with the low-power tile's mutant score and was withdrawn. They are
numbered on from the release 1.3 review, and are rows 28 to 32 of the plan's
own table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The plan raised sign-off's ``patience`` setting so that undecided
       proofs and unfinished set-aside analyses of the low-power tile's
       mutants could finish. Sign-off's help counts a proof still undecided
       after about a minute as a survivor, which is a verdict and not a
       time-out, and ``patience`` only multiplies the time-outs at which a
       tool is stopped. The release draw would give 25 of 30 again, and the
       reason given beside the setting would be untrue.
     - high
     - No ``patience`` step. The miss stays listed.
     - the release 1.3 run record (25 of 30)
   * - 33
     - A ``tool:`` reason would rest on the mutants table, which gives
       "survived" for all five. Two survivors are redundant only under
       reachable inputs, which a proof over any inputs with instances cut out
       cannot use, and one pending row covers all five, so the prefix would
       lay the whole score on the command.
     - medium
     - The row keeps its plain reason, without the ``tool:`` prefix.
     - the row in ``signoff/pending``
   * - 34
     - An extra bench counts only outside the release bars. One that caught a
       survivor would leave the pending row with nothing failing in the
       record runs, which the command rejects, while the release still reads
       25 of 30.
     - medium
     - No extra bench in the low-power tile's configuration while the bench
       is locked.
     - the record and release runs of ``bru_tile_lp``
   * - 35
     - ``make signoff-lp`` runs its checks only after both sign-offs pass, so
       a checksum check of release 1.3's layouts added there would never run
       while the tile fails.
     - medium
     - The low-power layouts' sums are checked ahead of the sign-offs, from
       release 1.4 on.
     - that check in the release 1.4 run, which ``make
       test-layout-sums-1.3`` must show failing once
   * - 36
     - Extra bench files beside the tile bench would be copied by the metal
       change's rule into the sources of three released benches, where the
       lock does not see them.
     - low
     - No file is added where the copy rule of a released build reads.
     - the lock check and the released builds' checksum checks

The review also checked the following and found them sound. The plan
changed no seed, mutant keep list, RTL or bench. The ``*`` row of the locked
pending list allows the project's row, and the mutant score is not a
recorded figure.

The low-power tile's miss stays listed, 25 of 30 caught against the 85%
needed. Its five survivors change no output at the tile's ports in any cycle
that the interface allows. Two are redundant under every reachable input
sequence and three change only power, so no bench at the ports can catch
them.

Review of the release 1.4 plan
------------------------------

These findings come from the review of the plan for release 1.4, which
rebuilds the 1.1 GHz tile with its scan chains balanced. They are numbered on
from the release 1.3.1 review, and are rows 33 to 36 of the plan's own
table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - The plan put each top segment ahead of its engine's chain. The RTL
       wires the engines' ``scan_in`` pins to the tile's ports, and
       equivalence compares every macro input with ``scan_en`` at 0. In the
       layout those 16 pins would be driven by a segment's last flop, so
       equivalence and the RTL check would report 16 differing macro inputs,
       which the inserted ports do not excuse, because they cover outputs
       only.
     - high
     - The segment goes behind the engine's chain and ends at the tile's
       ``scan_out`` port, so only ``scan_out`` ports, which are already
       listed as inserted, are rewired.
     - sign-off's equivalence of ``bru_tile_scan``
   * - 38
     - Segments of 191 flops give engine chains of 963 and leave 2,877 top
       flops for chains 16 to 18, 959 each. That is a spread of four flops
       against the target's two.
     - medium
     - Segments of 190 or 191 flops, so that every ``clk`` chain holds 962
       or 963, counted after the synchronizer pairs are placed.
     - the chain rule of the tile's floorplan check on the stitched netlist
   * - 39
     - A full rebuild moves placement and the clock tree. The tile after the
       metal change has +12.1 ps of flat setup on the key inputs, and
       rebuilds that differed only in where the spares stood read -4.8 and
       -15.4 ps there.
     - medium
     - Release 1.3's guard is kept. The tile tree's mean insertion stays no
       later than release 1.1's at SS and FF, and every trial is judged by
       the flat key-input figure as well.
     - flat timing and ``make port-registers`` at each tile trial
   * - 40
     - With the segments ahead of the engines, the new links would end on
       macro pins, which neither the tile's scan-link timing nor the power
       split's scan-link group visits.
     - low
     - Resolved by row 37. Each new link ends on a top flop's scan input.
     - the tile's scan-link timing and the power split of ``bru_tile_scan``

The review also checked the following and found them sound. The mode
constraints stay and leave ``scan_en`` free for the flow's hold repair. The
stitch groups flops by clock port, so no segment takes a ``clk_reg`` flop,
and each synchronizer's second stage follows its first. Setup of the new
links is ample in both modes. The benches and the gate-level runs drive the
scan ports as before. The pins, pin order and outline can be held to those of
release 1.1's tile after the metal change, and the spare flops stay off the
chains. The shift simulation traces chains through the engines. The segments
relink flops that the top's chains already link, so the routing of the spine
barely changes. A shift of 963 cycles against 1,978 is 49% of the shift
time, and the checksum checks of the released builds would catch a changed
layout.

Review of the release 1.5 plan
------------------------------

These findings come from the review of the plan for release 1.5, which
rebuilds the 1.1 GHz product, engine and tile, in an outline one bump pitch
narrower (405 x 225 um). The plan first asked for engines of at most
106.0 um at about 60% starting utilization, and the findings changed that.
They are numbered on from the release 1.4 review, and are rows 37 to 41 of
the plan's own table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - The engine's RAMs stand from west to east as twiddle RAM, 18.36 um pin
       channel, twiddle RAM, back gap, bank column, pin channel and bank
       column, and the RAM placement keeps 18.36 um of rows east of the
       banks. That needs a die at least 108.5 um wide, so at 105.948 um the
       RAM placement stops and the engine's floorplan check fails.
     - high
     - The engine's RAMs are arranged again as the release's first work,
       with both bank columns facing one shared read channel, and the
       arrangement is chosen by the configuration. A floorplan and placement
       trial proves it before the rest is built. Three missed arrangements
       stop the build, and the cause is recorded.
     - the floorplan check of ``bru_engine_area`` with its own RAM
       arrangement; the placement trial in its run record
   * - 42
     - The tile flow builds a spine of 206.6 um for four key RAMs with 30 um
       pin channels, not the 193 um of RAMs and channels alone. The north
       engines' port group reaches the key RAM row, so a 6.48 um routing gap
       stands beside each outer key RAM, and the RAMs stand on the site
       grid. With 106 um engines in a 405 um tile the pin channels come out
       at 23.2 um and the tile floorplan check fails, while an engine goal of
       11,333 um2 would pass an engine that cannot fit the tile.
     - high
     - Engines of at most 99.144 um (10,600 um2). The spine keeps its
       206.6 um and its 30 um channels (row 10).
     - the tile floorplan check of ``bru_tile_area``; the ``die_area_um2``
       goals of at most 10,601 um2 and 91,125 um2 in the locked limits of
       ``bru_engine_area`` and ``bru_tile_area``
   * - 43
     - At 99.144 um the engine starts at about 64% utilization, not the
       statement of work's 54%, which the engine floorplan check holds to
       within a point. Giving the targets as release 1.1's hid the change.
     - medium
     - The 54% stays the target of the 1.1 GHz product and of every released
       build. The area build departs from it on purpose and says so plainly,
       with its own figure in its specification, its floorplan check and the
       README.
     - the floorplan check of ``bru_engine_area`` at its own starting
       utilization; the README's Release 1.5 section
   * - 44
     - The tile floorplan raises a width below twice the height to twice the
       height, so a 225 um tile always comes out 450 um wide and fails the
       91,125 um2 goal.
     - medium
     - The aspect floor is a setting chosen by the configuration, two to one
       for every released build and one pitch under that for
       ``bru_tile_area``.
     - the floorplan log of ``bru_tile_area`` and its ``die_area_um2`` goal;
       ``make check-layout-sums-1.1`` to ``check-layout-sums-1.4`` on the
       released builds' layouts
   * - 45
     - The derivative tiles copy release 1.1's pins, which in a 405 um die
       would put the east edge's pins 45 um outside it, and the copy step
       does not check.
     - low
     - The area tile places its pins afresh and keeps release 1.4's order on
       every edge. The engine keeps the ports and pin order of release 1.1's
       ECO'd engine.
     - sign-off's frozen check of ports and ``pin_order``, against release
       1.4's balanced-scan tile's final layout for ``bru_tile_area`` and
       release 1.1's ECO'd engine's for ``bru_engine_area``; the pin edges
       in the tile floorplan check

The review also checked the following and found them sound. A 405 um tile
sits on 45 bump pairs against 50, which scales release 1.4's static drop to
about 1.69% of the 1.75% budget. The power grid script derives its feed
points from the die, so the bumps repeat on a 405 um tile pitch. The channel
between the engines stays 10.776 um, the accumulator RAMs' pin channels
stay wider than 30 um, and the south edge's 127 pins fit. The +10 ps setup
goal stands against +30.7 ps and +28.1 ps in release 1.1. The port budgets are
unchanged, and the chains stay balanced with engine chains of 772 flops.
The released builds' checksum checks would catch a changed layout, and the
frozen comparison accepts a start layout from another build, as in release
1.2. The figures of the 405 x 180 um outline hold.
