Quillback-BRU specification
===========================

Quillback-BRU is the blind-rotation tile of a TFHE bootstrapping accelerator.
It takes one ciphertext at a time, runs the blind-rotation loop over its mask
coefficients, and returns the rotated accumulator. It is built in ASAP7 for a
core clock of 1.1 GHz (0.909 ns). The accelerator carries 64 tiles.

The tile has two hardened levels. The transform engine ``bru_engine`` is
closed once and placed four times. The tile ``bru_tile`` contains the spine
logic between the engines and is the top level. The ports, registers and
packet formats are given in the interface document (*Quillback-BRU
interface*). This document gives the function, the schedule, the memories,
the clocks and resets, and the floorplan.

Arithmetic
----------

The modulus is a prime ``q = q_h * 2^16 + 1`` with ``q_h`` in
``0x8000 .. 0xFFFE``, so ``2^31 < q < 2^32 - 2^16``. The smallest such prime
has ``q_h = 0x8013`` (q = 2,148,728,833) and the largest has ``q_h = 0xFFF0``
(q = 4,293,918,721). The tile is given ``q_h`` only. Other values of
``q_h``, or a ``q`` that is not prime, give results that this document does
not define.

The ring has N = 1,024 coefficients and ``X^N = -1``.

Montgomery multiplication
~~~~~~~~~~~~~~~~~~~~~~~~~

The multiplier ``mont(a, b)`` returns ``a * b * 2^-32 mod q``. It uses the
word-level reduction of *TP-NTT: Batch NTT Hardware with Application to
Relinearization*, section 3.3, in two iterations of 16 bits. Because
``q = 1 mod 2^16``, each iteration needs only ``q_h``:

1. ``T = a * b`` (64 bits).
2. Twice: ``m = (-T) mod 2^16``, then ``T = (T >> 16) + (T[15:0] != 0) + m * q_h``.
   This equals ``(T + m * q) / 2^16`` exactly.
3. ``T`` is now below ``2q``. If ``T > q``, subtract ``q``.

The result lies in ``[0, q]``. It equals ``q`` exactly when ``a * b`` is a
nonzero multiple of ``q``. With every stored value below ``q`` this happens
only when one operand is a key coefficient equal to ``q`` and the other is
nonzero. ``m`` must be ``(-T) mod 2^16``, never ``2^16 - T[15:0]``, which
would turn a zero product into ``q``.

One operand may be ``q`` (a key coefficient). The other must lie in
``[0, q)``.

The engine ECO changes step 3 to "if ``T >= q``, subtract ``q``", so the
result lies in ``[0, q)``. The reference model has this as an option.

Modular addition and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every adder and subtractor accepts operands in ``[0, q]`` and returns a
value in ``[0, q)``:

* ``add(a, b)``: the sum lies in ``[0, 2q]``. Subtract ``2q`` if it is at
  least ``2q``, else ``q`` if it is at least ``q``.
* ``sub(a, b)``: the difference lies in ``[-q, q]``. Add ``q`` if it is
  negative, subtract ``q`` if it is at least ``q``.

Value ranges
~~~~~~~~~~~~

Every coefficient that is stored or sent lies in ``[0, q)``, with two
exceptions. Key coefficients are accepted in ``[0, q]``, where ``q`` is an
alias of zero. Products that an engine sends during the pointwise phase lie
in ``[0, q]`` and can be ``q`` (before the ECO). Accumulator coefficients
that a ciphertext brings must lie in ``[0, q)``.

Transforms
~~~~~~~~~~

``psi`` is a primitive 2,048-th root of unity modulo ``q``, chosen by
software. ``br(k)`` reverses the 10 bits of ``k``. Twiddles are stored in
Montgomery form (multiplied by ``2^32 mod q``):

============================ =============================================
table entry                  value
============================ =============================================
forward ``k``, 1 .. 1,023    ``psi^br(k) * 2^32 mod q``
forward 0                    not read
inverse ``k``, 2 .. 1,023    ``psi^-br(k) * 2^32 mod q``
inverse 1                    ``psi^-br(1) * N^-1 * 2^32 mod q``
inverse 0                    ``N^-1 * 2^32 mod q``
============================ =============================================

The forward transform is the Cooley-Tukey transform in place, normal order
in and bit-reversed order out. Stage ``s`` (0 to 9) has ``t = 512 >> s``
and ``m = 2^s``. For every ``j`` whose bit ``log2(t)`` is 0, with
``w`` = forward entry ``m + (j >> (10 - s))``::

    v = mont(a[j + t], w)
    a[j], a[j + t] = add(a[j], v), sub(a[j], v)

The inverse transform is the Gentleman-Sande transform in place,
bit-reversed order in and normal order out. Stage ``s`` (0 to 9) has
``t = 1 << s`` and ``h = 512 >> s``. For stages 0 to 8, with ``w`` =
inverse entry ``h + (j >> (s + 1))``::

    a[j], a[j + t] = add(a[j], a[j + t]), mont(sub(a[j], a[j + t]), w)

The last stage (``t = 512``) merges the factor ``N^-1``::

    a[j], a[j + 512] = mont(add(a[j], a[j + 512]), inverse 0), mont(sub(a[j], a[j + 512]), inverse 1)

``INTT(NTT(x) * y)`` is then the negacyclic product of ``x`` and ``y``,
where ``*`` is ``mont`` applied coefficient by coefficient and ``y`` holds
key coefficients in Montgomery form, in the transform's output order.

One loop step
-------------

The accumulator holds two polynomials ``A0`` and ``A1``. Step ``i`` takes the
mask coefficient ``a_i`` in ``[0, 2N)`` and does the following for
``p = 0, 1``:

1. Rotate: ``r[j] = X^(a_i) * A_p``. With ``k = (j - a_i) mod N`` and
   ``e = k + a_i``, ``r[j] = A_p[k]`` if ``(e div N)`` is even, else
   ``neg(A_p[k])``, where ``neg(0) = 0`` and ``neg(x) = q - x``.
2. Subtract: ``d[j] = sub(r[j], A_p[j])``.
3. Centre: ``c = d`` if ``d <= q_h * 2^15``, else ``c = d - q``.
4. Split: ``g0`` is the low 16 bits of ``c`` read as a signed number, and
   ``g1 = (c - g0) / 2^16``. Both lie in ``[-2^15, 2^15)``. Each digit is
   reduced into ``[0, q)`` by adding ``q`` when it is negative:
   ``G_p0``, ``G_p1``.
5. Engine ``e = 2p + k`` receives ``G_pk`` and computes
   ``F_e = NTT(G_pk)``, ``P_e0 = F_e * K_e0`` and ``P_e1 = F_e * K_e1``,
   where ``K_e0`` and ``K_e1`` are the step's key polynomials for engine
   ``e``.
6. The spine adder forms ``S_c = add(add(P_0c, P_1c), add(P_2c, P_3c))`` for
   ``c = 0, 1``.
7. Engine 0 computes ``INTT(S_0)`` and engine 2 computes ``INTT(S_1)``.
8. Accumulate: ``A_c[j] = add(A_c[j], INTT(S_c)[j])``.

A ciphertext with ``n`` mask coefficients runs ``n`` steps in order.
``n = 0`` returns the accumulator unchanged.

Engine phases
-------------

An engine runs one phase for each command and holds its working polynomial
in place between phases. With ``BUTTERFLIES = 2`` (``bru_pkg``), each
transform stage but the inverse's last does two butterflies a cycle. This
release implements only that value. Elaboration stops with a message for
``BUTTERFLIES = 1``, because one butterfly could not take a key beat a
cycle with two products each, nor emit the inverse's last stage on
consecutive cycles, so its ports would behave differently.

============= ============================================================ ========
phase         work                                                         cycles
============= ============================================================ ========
forward       takes 512 input beats (2 digits each), then 10 stages        512 + 2,560
pointwise     one key beat a cycle, two products out a fixed time later    1,024
pointwise-sum the same, and writes each sum beat it receives back in place 1,024
inverse       9 stages, then the last stage streamed out, 2 coefficients   2,304 + 512
============= ============================================================ ========

Each stage starts when the previous one has written its last word, so each
stage costs its 256 cycles plus the read-to-write latency of the pipeline.

Working memory
~~~~~~~~~~~~~~

The working polynomial is 512 words of two coefficients: word ``w`` holds
``a[2w]`` in bits 31:0 and ``a[2w + 1]`` in bits 63:32. It sits in four
banks of 128 words, one ``fakeregfile_128x64`` each, with one read and one
write port::

    bank(w) = w[1:0] ^ {0, parity(w[8:2])}
    row(w)  = w[8:2]

Each cycle of a stage reads two words that differ in exactly one bit of
``w`` and writes the same two words later. Flipping bit 0 or 1 changes
``w[1:0]``; flipping bit 2 to 8 changes the parity. The two words therefore
always lie in different banks, for every stage and for the writes.

In a stage with ``t >= 2`` the two words are ``w`` and ``w + t/2`` and hold
two butterflies that share a twiddle. In the forward transform's last stage
and the inverse transform's first (``t = 1``) the words are ``2c`` and
``2c + 1``, each holding one butterfly, with twiddles at entries ``2c`` and
``2c + 1`` of the stage's group, which lie in one twiddle word. The
inverse transform's last stage pairs ``w`` with ``w + 256``. It does one
butterfly a cycle on both multipliers and emits its results in normal
order: a first pass over words 0 to 255 gives coefficients 0 to 511, and a
second pass re-reads the same words for coefficients 512 to 1,023.

Twiddle memory
~~~~~~~~~~~~~~

Two ``fakeram_256x128`` hold four twiddles a word: RAM 0 the forward table
and RAM 1 the inverse table, entry ``k`` in word ``k >> 2``, lane ``k[1:0]``
(bits ``32 * lane`` up). The RAM has no write mask, so a word is written
whole: the engine stages lanes 0 to 2 and writes the word when lane 3 is
written.

Power rule
~~~~~~~~~~

An engine reads its RAMs and clocks its gated registers only for the work
of a phase. In every cycle in which ``busy`` is 0 at the port, whether the
engine is idle, between two phases or in reset, no working or twiddle RAM
is read. In those cycles the engine's clock gates stay shut, except the
gates of the input registers:

==================================== ==================================================
gate                                 open in a cycle with
==================================== ==================================================
input data register                  ``in_valid``
key input register                   ``key_valid``
twiddle write register               ``tw_write``
twiddle lane staging register        a lane write taken in the cycle before, to its lane
==================================== ==================================================

These input gates follow their strobes in every cycle, busy or not, and a
lane write is taken only if ``busy`` was 0 in its cycle. The registered
reset opens every gate (see *Clocks and resets*), and the engine ignores
strobes for up to two cycles after ``rst_n`` rises, so the rule for gates
holds from the third cycle after ``rst_n`` rises. A phase that ``rst_n``
cuts may still read its RAMs at the first two rising edges at which
``rst_n`` is low, and at none after.

Each phase reads each RAM and clocks each multiplier stage exactly this
many times:

============= ============ ================ ================ ================
phase         each working forward twiddle  inverse twiddle  each multiplier
              bank         RAM              RAM              stage register
============= ============ ================ ================ ================
forward       1,280        2,560            0                2,560
pointwise     256          0                0                1,024
pointwise-sum 256          0                0                1,024
inverse       1,408        0                2,816            2,816
============= ============ ================ ================ ================

A transform stage reads every word once, which is 128 reads from each bank,
and one twiddle word a cycle. The inverse transform's last stage reads every
word twice in its 512 cycles. The intake and the sum beats only write. The
pointwise phases read each word once for each of its two coefficients and
read no twiddle. Each butterfly's multiplier takes one product for each
pair or coefficient read, and each of its six stage registers is clocked
once for each product.

Step schedule
-------------

With ``BUTTERFLIES = 2``:

==================================================================== =========
phase                                                                cycles
==================================================================== =========
intake: rotate, subtract and decompose, 2 coefficients a cycle        512
forward transform, 10 stages of 256                                  2,560
pointwise, 1 coefficient a cycle in each engine                      1,024
inverse transform, 9 stages of 256 and a last stage of 512           2,816
turnarounds of stages and phases, and the step loop                  at most 688
step                                                                 at most 7,600
==================================================================== =========

The pointwise phase starts only when the key buffer holds the whole step's
keys, so no engine stalls inside a phase. The engines run in lockstep with
fixed latencies, so the spine adder needs no buffering.

The step loop runs from the last inverse-transform output at engine 0's
port to the next step's first digit in an engine's input register. It is at
most 12 cycles. It contains the top's input register, the accumulate add,
the RAM write, the aligned and rotated reads, the RAM output register, the
rotate and subtract, the decomposition, the top's output register and the
engine's input register.

Accumulator
~~~~~~~~~~~

Eight ``fakeram7_256x32`` (single port) hold the accumulator: polynomial
``p``, bank ``j mod 4``, row ``j div 4``. The intake reads an aligned group
of four coefficients and then the rotated group ``j - a_i .. j + 3 - a_i``
(mod N), which always hits four different banks. The accumulate takes two
coefficients a cycle in normal order, so it reads banks {0, 1} and {2, 3} on
alternate cycles, and writes an odd number of cycles after it reads, so
that a read and a write never meet in one bank.

Key buffer
~~~~~~~~~~

Four ``fakeram7_256x256``: RAM ``e`` holds engine ``e``'s two key
polynomials of the step, eight coefficients (four beats) a row. During the
pointwise phase all four RAMs are read in lockstep, one row every four
cycles, and each row's 256 bits are serialized into four key beats for its
engine. Each drained row frees four beat slots, which are returned to the
memory fabric as credits, one a cycle. Refill beats are written a whole row
at a time. A row write that meets a serializer read on the same RAM waits a
cycle, because reads have priority. The key port keeps two row registers so
that the next row can assemble meanwhile.

Configuration
-------------

Software writes ``q_h``, ``n`` and the twiddle tables over the register port
while the enable bit is 0, and then sets it. Once set, the enable bit is
cleared only by ``rst_n``. Configuration and twiddle writes made while it
is 1 are ignored and set a sticky error bit. To reconfigure, you reset the
core slice (``rst_n``), which also empties the key buffer and restarts the
credits, and the memory fabric restarts the key stream at step 0 of the
next ciphertext.

Clocks and resets
-----------------

========= ========= ================= ============== ========================
clock     port      func              shift          domain
========= ========= ================= ============== ========================
clk       clk       0.909 ns, 1.1 GHz 5.0 ns         everything but the port
clk_reg   clk_reg   5.0 ns, 200 MHz   5.0 ns         register port
========= ========= ================= ============== ========================

The clocks are asynchronous to each other. The register port's
request/acknowledge crossing uses two-flop synchronizers, with the address
and data held stable while they cross. The core side keeps its acknowledge
and read data through its own reset until the port has taken them or
aborted the request, because the port sees that reset two ``clk_reg``
cycles late.

``rst_n`` and ``rst_reg_n`` are asynchronous active-low inputs. Each is
synchronized into its own domain by two flip-flops and used as a
synchronous reset, because the kit's scan flip-flops have no asynchronous
reset. ``rst_n`` is also synchronized into ``clk_reg`` so that the register
port sees the core's reset.

``rst_n`` is the reset of the accelerator's core-clock slice. The memory
fabric and the ciphertext and result partners leave reset with it.
Asserted alone, it:

* clears the enable bit, the configuration registers, the error bits, the
  sequencer, the ports' buffers and the key buffer's accounting;
* holds ``ct_ready``, ``res_valid`` and ``key_credit`` low;
* leaves the RAM contents as they were. The tile keeps no record of whether
  a table was written whole before the reset, so you write both twiddle
  tables again before you set the enable bit;
* ends a register request that was under way, which is then acknowledged
  after the core leaves reset, without being carried out, with the port's
  abort bit set. A request that the core answered just before its reset may
  instead be acknowledged normally (*Quillback-BRU interface*, "Register
  port"). Requests made while the core is in reset wait.

After ``rst_n`` is released, the key port waits 16 cycles and then returns
4,096 credits, one a cycle.

``rst_reg_n`` asserted alone resets the register port's ``clk_reg`` side. A
request under way is lost: a write may or may not have been carried out,
and no acknowledge is given. The port takes a new request only once both
sides of the crossing are idle again.

Minimum reset lengths: ``rst_n`` low for at least 32 ``clk`` cycles
(29.1 ns), which covers its two-stage synchronizer in both domains (two
``clk_reg`` cycles are 10 ns), the clock gates' latch cycle and the reset of
every pipeline. ``rst_reg_n`` low for at least 4 ``clk_reg`` cycles (20 ns).
Both clocks run during reset.

Clock gates are ICG cells behind the ``bru_clock_gate`` wrapper. Their
enable is the functional enable OR the synchronized reset, so every register
sees clock edges during reset, and their test enable is ``scan_en``.

Modes
~~~~~

``func`` is the mission mode. ``shift`` is scan shift: ``scan_en`` is 1 and
both clocks run at 200 MHz. You enter and leave shift mode only while the
core slice is in reset (``rst_n`` and ``rst_reg_n`` low). Hold ``rst_n`` low
for at least 32 ``clk`` cycles and ``rst_reg_n`` for at least 4 ``clk_reg``
cycles after ``scan_en`` falls. Each engine has 4 scan chains. The tile has
20: tile chain ``4e + c`` runs through engine ``e``'s chain ``c``, chains 16
to 18 hold the top's ``clk`` flip-flops and chain 19 holds the ``clk_reg``
flip-flops. No chain ends on a synchronizer's first stage.

Memories
--------

All 36 macros are the ASAP7 platform's fakeram views. Their signal pins are
all on the left edge (M4). They have typical timing only, so their paths
carry a 10% derate and every figure that rests on them is an estimate.

==================== ======================= ========== ======= ===================================
use                  macro                   per engine in tile organisation
==================== ======================= ========== ======= ===================================
working polynomial   fakeregfile_128x64      4          16      two coefficients a word, 4 banks
twiddles             fakeram_256x128         2          8       four twiddles a word, whole words
accumulator          fakeram7_256x32                    8       4 banks a polynomial
key buffer           fakeram7_256x256                   4       one RAM an engine, 8 coefficients a row
==================== ======================= ========== ======= ===================================

The platform's fakeram views carry placeholder power tables. The flow and
sign-off read copies of the four views with the power tables removed and the
timing unchanged, made at run time by ``scripts/strip_ram_power.py``, so that
each RAM draws exactly the specification's figure (2 mW for each 256x256, 1
mW for every other RAM).

Size
----

The estimate is 24,000 cells an engine and 14,000 in the top, about 110,000
placed cells in all. At synthesis the engine has 18,720 cells (3,088
registers) and the top's own logic 22,345 (6,077 registers), so the tile has
about 97,000 cells before the layout adds its buffers. The top is 1.6 times
its estimate: the decomposer, the accumulator and the spine adder hold about
4,500, 4,600 and 3,100 cells, because each works on two coefficients a
cycle for both polynomials with pipeline registers for the 0.909 ns clock,
and every boundary across the spine is registered on both sides. The limits
allow 1.5 times the planned size, which is twice the estimate (28,000 cells
for the top). The engine is smaller than its estimate, so its outline is
117 um deep rather than 126 um.

Targets
-------

The targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV for
setup and at the fast corner (FF) as well for hold:

=============================================== ==========================================
target                                          value
=============================================== ==========================================
core clock                                      0.909 ns (1.1 GHz)
setup and hold uncertainty                      27 ps and 8 ps
key stream input and output delay               0.590 ns
ciphertext and result input and output delay    0.410 ns
register port input and output delay            2.5 ns (``clk_reg``)
step                                            at most 7,600 cycles
step loop                                       at most 12 cycles
SLVT share of cells                             at most 28% at each level
static drop                                     2.5% a rail: 0.75% in an engine, 1.75% in the tile
engine                                          a rectangle at 54% starting utilization, ports on the
                                                spine-facing edge, routed on M1 to M6
tile                                            about 2:1, channels between engines at most 12 um,
                                                signals on M1 to M7, M8 and M9 for power only
fanout                                          at most 47 loads a net, both levels and modes
=============================================== ==========================================

The fanout limit is what the library's smallest buffer drives at the slow
corner within its 320 ps transition limit. BUFx2 (RVT, SS, 40 ps input
transition) reaches 320 ps on its rising output at 44.5 fF. A load adds
0.94 fF on average, pin and wire together, over the nets of 8 or more loads
of the routed tile (0.86 fF in the routed engine), so 44.5 / 0.94 gives 47
loads. Every net that the layout repairs is then one that a buffer of any
size can drive within the transition limit. The loads were measured at SS
with each level's extracted parasitics on the layouts of the rebuild of
2026-12-26, before the limit was set.

Engine port budgets
-------------------

Every engine port has a register on both sides of the boundary, so a path
across it runs from a register in one level to a register in the other.
The tile is given 0.300 ns outside the engine on each side, counted from the
mean clock arrival at the engine's port registers, and the engine has the
rest of the cycle inside: 0.909 - 0.300 - 0.027 = 0.582 ns from an input pin
to its first register, and the same from its last register to an output
pin. The tile's clock tree drives each engine's clock pin early by the
engine's own insertion delay, so that registers on both sides of a port see
the same arrival. The budgets are in the engine's sign-off configuration
(``signoff/bru_engine.toml``, ``[[timing.port]]``), and ``make handoff``
writes them by interface and mode into ``bru_engine_port_budgets.txt`` in
the engine's hand-off folder.

Floorplan
---------

The engine's height is set by the tile: half of 225 um less the 11 um
channel between the engines, rounded down to an even number of rows, gives a
core of 105.84 um. Its width follows from the synthesized area at 54%
starting utilization: (2,712.0 um2 of cells + 3,932.5 um2 of RAM) / 0.54 /
105.84 um = 116.26 um. The figures are those of the engine's floorplan run
(``runs/2026-12-25-engine-place.rst``). From west to east the two twiddle
RAMs face each other across a shared channel, the inverse table stands back
to back with the first column of working banks, and the second column faces
the butterflies. Every port is on M4 in one group at the south end of the
east edge, so that the four copies' groups meet at the tile centre.

The tile is 450 x 225 um, 10 by 5 bump pitches of 45 um. Two engines stand
on each side of a central spine 215.3 um wide, with a channel of 10.8 um
between the engines of each side. The four key RAMs form a row across the
north end of the spine, in pairs whose pin edges face a shared channel of
34.6 um, where their row registers and serializers stand. The eight
accumulator RAMs form a row at the south end, in pairs facing each other
across channels of 37.0 um, with the register port and both clock entries
in a strip of 19.4 um below them.

========= =========== ======== =================
engine    place       rotation ports face
========= =========== ======== =================
0         north-west  R0       east, south end
1         south-west  MX       east, north end
2         north-east  MY       west, south end
3         south-east  R180     west, north end
========= =========== ======== =================

RTL freeze
----------

The RTL of both levels is frozen. The outlines above come from the frozen
RTL's synthesized area: the engine at 54% starting utilization in the
tile's half height, and the tile at 2:1 from four engines, the spine and
channels of at most 12 um, in whole bump pitches. A later RTL change needs a
reason from a report, a review or a failing test. The multiplier's change
after closure (a product of exactly ``q`` leaves as 0) is applied as an ECO
on the closed engine, with the RTL change as a patch in ``eco/``.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix after tape-out can be
made in the metal layers alone. The spares are not in the RTL and take no part
in the function, so the cells at synthesis do not change and the cell counts
of this document, the README and the run records give them apart from the
function's cells.

Each group holds the gates that a small fix needs. The kit has no 2:1 mux, so
an AO22 with one of the inverters stands in for one.

======== ============================ ======= =====================================
cell     master                       number  note
======== ============================ ======= =====================================
nand2_0  NAND2x1_ASAP7_75t_R          2       and ``nand2_1``
nor2_0   NOR2x1_ASAP7_75t_R           2       and ``nor2_1``
inv_0    INVx1_ASAP7_75t_R            2       and ``inv_1``
aoi22    AOI22x1_ASAP7_75t_R          1
ao22     AO22x1_ASAP7_75t_R           1
xor2     XOR2x1_ASAP7_75t_R           1
buf      BUFx2_ASAP7_75t_R            1
dff      DFFHQNx1_ASAP7_75t_R         1       clocked by ``clk``
dff_reg  DFFHQNx1_ASAP7_75t_R         1       tile groups in the register strip alone, clocked by ``clk_reg``
tie      TIELOx1_ASAP7_75t_R          1       drives net ``spare_<group>_low``
======== ============================ ======= =====================================

Instances are named ``spare_<group>_<cell>`` at the level's top, with groups
``g00``, ``g01`` and so on from south to north and west to east. Every input
of a group, the flops' D pins included, is tied low by the group's own tie
cell, and every output is left open. The ``clk_reg`` flop lets a fix in the
register port stay within its own clock, with no new crossing.

Every standard cell lies within about 25 um of a group. The flow samples the
rows every 1.08 um across and 2 um along, places a group at the sample that
reaches the most samples not yet within 24 um of a group, repeats until every
sample is reached, and then drops any group whose samples the others all
reach. The count therefore follows from each level's rows:

======= ========================================================= ====== ===== ==========
level   rows                                                      groups cells worst
======= ========================================================= ====== ===== ==========
engine  channels between and beside the RAMs, band south of them  15     180   23.9 um
tile    spine band, key RAM channels, accumulator row, register   55     661   23.7 um
        strip, and both engine channels out to the die edges
======= ========================================================= ====== ===== ==========

The worst distance is from a cell's centre to the nearest group, measured on
the final layouts by the floorplan checks. The tile needs more groups than
its spine alone would, because the channels between its engines hold the
ciphertext and result ports' buffers out to the west and east edges, about
120 um each side. The spares are 0.9% of the engine's cells and 2.4% of the
tile's.

The groups are inserted after the first global placement, so after the scan
swap of the floorplan stage, and are locked in place. The scan stitch skips
them, so the spare flops stay plain flops off the chains, and the scan chain
check lists them by name as spares. Spare gates and tie cells are dont-touch,
so that no repair, hold fixing or buffering sizes or moves them. Spare flops
are left free, because the tree builder refuses a dont-touch sink, and it
puts their clock pins on the built tree, so that a fix needs no change to the
tree. The floorplan checks of both levels hold every spare to its inserted
master, its place, its tie and its open outputs, and each flop to its tree.

Metal-only changes
------------------

A change after tape-out keeps every base layer: no cell is added, removed,
moved or resized, fill included, and the pins, outline and clock tree stay
as they are. It may rewire spare cells already in the layout and the pins
that they join, with new wires and vias. Every net that the change does not
touch keeps its wires. A net that loses a pin is routed again, and a net that
gains one keeps its wires and gets a branch.

The change of release 1.1 is to the ECO'd tile. The status register gains
bit 3, ``error``, the OR of the error register's two sticky bits, as set out
in the patched interface (``eco/metal/status_error.patch``). It takes three
spares of the group nearest ``u_reg_bridge.core_rdata[3]``: a NAND2 of the
two bits' inverted outputs gives ``error``, a NOR2 of two existing nets that
are both 0 exactly when a read of address ``0x0001`` is taken gives the
select, and an AO22 adds their product to the register's old D. The changed
path stays within ``clk``, and the crossing of the held read data to
``clk_reg`` is unchanged. The reference model computes the arithmetic alone and
holds no register file, so the change leaves it as it is.

The fix uses M1 for pin access, V1, M2, V2 and M3. V3, M4 and every layer and
cut above stay as they are. The change is judged by the sign-off
configuration ``bru_tile_metal_eco``, whose frozen comparison holds ports,
base layers, pins, pin order, outline, clock tree and the unchanged layers to
the ECO'd tile's final DEF, and whose equivalence compares the final netlist
with the patched RTL's synthesis. Sign-off checks a fifth of the DRC windows
in each run, so seeded DRC runs are made until every window that the new
wires cross has been in a passing run (``make drc-draws-metal``, then
``make check-drc-windows-metal``).

Speed grades
------------

Release 1.1, signed off at 1.1 GHz (0.909 ns), remains the released product.
Release 1.2 adds a speed grade at 1.2 GHz (0.833 ns) for accelerators built
with 9.6 Gb/s HBM3E, which run their tiles at one eighth of the memory's pin
rate. The grade is a new build of release 1.1's function from RTL to GDS for
the faster clock. It drops into the 1.1 GHz tile's place in the accelerator
with the same outline, the same pins in the same places, the same power feed
points (bumps) and the same routes to its partners.

The grade is a new mask set, so its base layers carry the whole function of
release 1.1. Its sources are the released RTL with the engine ECO's patch and
then the status register's patch (status bit 3, ``error``) applied, the same
patched sources that ``bru_engine_eco`` and ``bru_tile_metal_eco`` are judged
against. The engine is hardened once as ``bru_engine_1200``, and the tile
``bru_tile_1200`` places four copies of it. ``make signoff-1200`` builds both
levels and signs them off.

The targets of both grades hold at the slow corner (SS, 0.63 V, 100 C) with
5% OCV for setup and at the fast corner (FF) as well for hold:

=================================================== ============================ ============================
target                                              1.1 GHz                      1.2 GHz
=================================================== ============================ ============================
core clock, mission mode                            0.909 ns                     0.833 ns
core clock in shift, ``clk_reg`` in both modes      5 ns                         5 ns
setup and hold uncertainty                          27 ps and 8 ps               27 ps and 8 ps
key stream input and output delay                   0.590 ns (65% of the cycle)  0.590 ns (71% of the cycle)
ciphertext and result input and output delay        0.410 ns                     0.410 ns
register port input and output delay                2.5 ns (``clk_reg``)         2.5 ns (``clk_reg``)
scan input and output delay in shift                2.5 ns                       2.5 ns
key input, mean clock edge to register setup        0.292 ns                     0.216 ns
engine port budget outside, inside the engine       0.300 ns, 0.582 ns           0.300 ns, 0.506 ns
RAM power, each ``fakeram7_256x256``                2.0 mW                       2.182 mW
RAM power, every other macro                        1.0 mW                       1.091 mW
static drop                                         0.75% in an engine, 1.75%    0.75% in an engine, 1.75%
                                                    from the bumps               from the bumps
SLVT share of cells                                 at most 28% at each level,   at most 28% at each level,
                                                    none used                    setup repair only
engine outline                                      117.342 x 106.920 um         117.342 x 106.920 um
tile outline                                        450 x 225 um                 450 x 225 um
step loop                                           at most 12 cycles            at most 12 cycles
step                                                at most 7,600 cycles         at most 7,600 cycles
                                                    (6.91 us)                    (6.33 us)
fanout                                              at most 47 loads a net       at most 47 loads a net
=================================================== ============================ ============================

The port budgets stay in picoseconds rather than scaling with the cycle,
because the partners' routes are the same wires at either grade. They count
from the mean clock arrival at the level's registers, so the key input has
0.833 - 0.590 - 0.027 = 0.216 ns from the mean clock edge to a register's
setup. The RAMs' power scales with the clock frequency. Synthesis maps to
RVT and LVT cells alone, as at 1.1 GHz, and in the grade SLVT cells are used
only by setup repair. The spare cells are the groups of release 1.1 and are
counted apart from the function's cells.

The fanout limit is derived under Targets above from the transition limit of
BUFx2 at SS (44.5 fF) and a load of 0.94 fF. Neither figure depends on the
clock period, so at 0.833 ns the derivation gives the same 47 loads, and the
grade's sign-off configurations set that limit. The load per net was not
measured again on the grade's layouts.

The tile keeps 0.300 ns outside the engine on each side, because its wires
and port registers there are those of the 1.1 GHz tile. The engine has the
rest of the cycle inside, 0.833 - 0.300 - 0.027 = 0.506 ns from an input pin
to its first register and the same from its last register to an output pin.

Sign-off holds every register on a port path within 30 ps of the mean clock
arrival at every corner (5% of the period, or 30 ps for ASAP7). The grade
therefore keeps the key, ciphertext and result port registers on the main
clock tree, placed beside their pins and clocked within a few picoseconds of
the mean. A clock of their own with a short insertion delay would break that
bound.

The grade's layouts follow release 1.1's floorplans, with these
differences. The engine's M5 straps stand at half the pitch (2.7 um), which
halves its static drop, and its hold repair aims 16 ps past the
uncertainty. The tile copies every signal pin from release 1.1's tile after
the metal change, moves the key credit's register beside its pin after the
timing driven placement, and moves each clock gate to the middle of its
registers before the tree is built. After routing, the tile's key inputs are padded
for hold once more on the extracted routes, with LVT buffers and capture
registers, whose delay grows less from FF to SS, because the key input's
216 ps leave no room for a whole RVT buffer too many or too few.

The grade's sign-off configurations, constraints
(``constraints/bru_engine_1200*.sdc`` and ``constraints/bru_tile_1200*.sdc``)
and flow settings and patches (``grades/1200/``) are kept apart from release
1.1's, and the make that builds the grade names them on its command line. The
flow scripts that both grades share read a grade's settings, its added
threshold voltage and its configuration only when make names them, so a
grade's build leaves release 1.1's layouts as they are. The section *Release
1.6* says which layouts are compared with their run records.

The RTL is not changed for the grade unless a path report shows that no
physical means closes the path. Such a change is a separate patch for the
grade, applied after the other two. Its mutants are run on the patched copy
before it lands, and the locked bench, unchanged, must pass on that copy.

Power recovery
--------------

Sixty-four tiles take some 6.6 W in an accelerator, and the closed 1.1 GHz
layouts leave power on the table. Release 1.3 adds a low-power build of the
1.1 GHz product: release 1.1's function, built again from RTL to GDS at
0.909 ns with its power recovered. It drops into the 1.1 GHz tile's place
with the same outline, pins, pin order, bump feed points and partner routes.
Releases 1.1 and 1.2 keep their own settings.

The build's sources are those of the grade: the released RTL with the engine
ECO's patch and then the status register's patch applied. The engine's RTL
stays as released, because its locked bench counts exactly 35 clock gates in
every power run. The top adds clock gates of its own in a patch of the build
(``lowpower/top_clock_gates.patch``), described below. The engine is hardened
once as ``bru_engine_lp``, and the tile ``bru_tile_lp`` places four copies
of it. ``make signoff-lp`` builds both levels, signs them off and runs the
project's own checks and the power split on them.

The targets are release 1.1's, with power added:

=================================================== ============================ ============================
target                                              release 1.1                  low-power build
=================================================== ============================ ============================
core clock, mission mode                            0.909 ns                     0.909 ns
constraints, port budgets, drop, RAM power, SLVT,   as under Targets             the same
outlines, step loop, step, fanout
engine power in sign-off's workload (TT)            19.05 mW                     at most 18.40 mW
                                                    (``bru_engine_eco``)
tile power in sign-off's workload (TT)              103.24 mW                    at most 100.1 mW
                                                    (``bru_tile_metal_eco``)
setup at sign-off, both levels                      met                          at least +10 ps
hold repair margin                                  10 ps engine, 5 ps tile      10 ps engine, 5 ps tile
flat timing, every path                             0 or better                  0 or better
tile tree's mean insertion, SS and FF               325.3 ps and 179.6 ps        no later
=================================================== ============================ ============================

The power goals follow from release 1.1's figures in sign-off's workload at
the typical corner (0.7 V, 25 C). The RAMs' power is fixed by the
specification, 6.0 mW an engine and 16.0 mW in the top, so the logic takes
19.05 - 6.0 = 13.05 mW in an engine and 103.24 - 4 x 19.05 - 16.0 = 11.04 mW
in the top. The goal is each logic share 5% lower: 6.0 + 0.95 x 13.05 =
18.40 mW an engine, and 4 x 18.40 + 16.0 + 0.95 x 11.04 = 100.1 mW for the
tile. A hardened engine counts at the top with the power of its own sign-off
run.

Recovery spends timing margin, so it stops where a production block keeps
some: 10 ps of setup at sign-off at both levels, and release 1.1's hold
repair margins. The flat timing keeps every path at 0 or better. It has
little room on the key inputs (+12.1 ps in release 1.1 after the metal
change, against +28.1 ps at sign-off, because it counts both corners from one
reference register), and each key input loses about a tenth of any rise in
the tile tree's insertion to the derates on its two clock paths. The tile
tree's mean insertion therefore stays no later than release 1.1's at both
corners. It is the mean clock arrival at the tile's registers that ``make
port-registers`` reads on sign-off's netlist and parasitics of each corner;
the layout flow's own tree report reads about 1 ps earlier at both corners on
release 1.1's tile and is not the measure.

Threshold voltage is no remedy. At the typical corner leakage is about a
nanowatt a cell, so moving every engine cell from LVT to RVT would save under
0.03 mW, while each swap costs about 10 ps at SS. LVT stays where it buys
setup, every recovery keeps a cell's threshold voltage, and no SLVT is used.

The power goes first to the flip-flops and the clock network, then to the
data path. The split of release 1.1's layouts by class of cell (``make
power-split-1.1``) gave the engine's flip-flops 35%, its multipliers and
reductions 28%, the rest of its data path 20% and its clock buffers 14%;
the top's flip-flops took 52% and its clock buffers 28%, and 2,479 of its
flops were clocked in every cycle with outputs that never switch.

The build's layouts follow release 1.1's floorplans, with these
differences:

* Engine placement packs the cells closer (density 0.70 against 0.60),
  which shortens the data path's wires.
* Each cluster of the engine's registers is driven by a BUFx4, which takes a
  third less internal power than a BUFx6f and loads the level above with
  half the input capacitance.
* The engine's placement and repair price the power of its ports' activity
  in 2,048 cycles of the workload (``lowpower/engine_port_activity.sv``).
* After routing, each cell off the critical paths takes the smallest master
  of its function and threshold voltage that keeps the setup margin (12 ps
  in the engine, 15 ps in the top by the layout flow's timing), the changed
  nets are routed again, and hold is padded again where a smaller cell broke
  the margin. In the engine the small drives (``*xp*``), which every other
  step bars, are free for this step. In the top the cells between the ports
  and their registers are left as they are.
* The top gates 506 registers that hold configuration and step state behind
  17 clock gates of the wrapper (``lowpower/top_clock_gates.patch``). A copy
  of a value that changes only on a register write loads only when it
  differs from its source, and a register written under an enable takes that
  enable, so every register holds the same value in every cycle as before.
* The top's clock tree is built from LVT buffers and delayed at its root by
  one buffer, so that its mean insertion stays no later than release 1.1's
  at SS and FF. Its key inputs are padded for hold again after routing, with
  LVT buffers and capture registers, as in the 1.2 GHz grade.
* The top's hold repair on the global routes pads only the ends that miss
  its margin. Release 1.1's repair also kept hold in hand at ends that met
  it; in this build that padded a key buffer RAM's 256 read outputs, whose
  paths had over 100 ps of hold slack. The repair after routing still keeps
  its margin in hand.

The build's configurations, settings and patch (``lowpower/``) are kept
apart from releases 1.1 and 1.2, and the make that builds it names them on
its command line. ``make signoff`` still compares release 1.1's ten DEF and
GDS files with the sums in its run record, and ``make signoff-1200`` release
1.2's four (*Release 1.2 run, 2026-12-26*, Checksums).

Scan chain balance
------------------

Release 1.4 rebuilds the 1.1 GHz tile with its scan chains balanced and
changes nothing else. In release 1.1 the engine chains are far shorter than
the top's, so every pattern shifts for as long as the top's longest chain
while the engine chains stand idle for most of it. The build
``bru_tile_scan`` moves part of the top's ``clk`` flops behind the engine
chains, which cuts the shift to about half. It drops into the 1.1 GHz tile's
place with the same outline, pins, pin order and bump feed points. Releases
1.1 to 1.3 keep their own settings.

The build's sources are those of the metal change: the released RTL with the
engine ECO's patch and then the status register's patch applied, the same
patched copy that ``bru_tile_metal_eco`` is judged against. Its constraints
are release 1.1's, and its macro is release 1.1's ECO'd engine
(``bru_engine_eco``), placed four times as it stands. The new stitch is
chosen by a flow setting of the build, ``scan_engine_segments``, which is off
in every released configuration.

In this build, tile chain ``4e + c`` is engine ``e``'s chain ``c`` followed
by a segment of 190 or 191 of the top's ``clk`` flops, and the segment ends
at ``scan_out[4e + c]``. A segment is taken from the top flops nearest the
engine's scan pins on its spine-facing edge and is stitched by location.
Chains 16 to 18 hold the remaining top ``clk`` flops, and chain 19 stays the
``clk_reg`` chain.

The 19 ``clk`` chains share the engines' 12,352 flops (4 x 3,088) and the
top's 5,933 ``clk`` scan flops, 18,285 in all. This is 19 x 962 + 7, so
seven chains hold 963 flops and twelve hold 962; the longer ones go to the
lowest chain numbers. The lengths are counted with each synchronizer's two
stages taken together, the second behind the first. The longest chain sets
the shift cycles of a pattern, 1,978 in release 1.1 and 963 in this build
(49%).

The map below is release 1.1's tile as its placement stitched it and this
build's as ``make checks-scan`` traces it on the final netlists (the record
run of *Balanced scan chains, 2026-12-27*). Every link inverts, so a chain
with an odd number of flops inverts from ``scan_in`` to ``scan_out``.

=========== ================================= ============= =========== =========== ==========
chain       path                              top segment   length,     length,     inverts,
                                                            1.1         1.4         1.4
=========== ================================= ============= =========== =========== ==========
0 to 6      engine ``e``'s chain ``c``, then  191 flops     772         963         yes
            a top segment
7 to 15     engine ``e``'s chain ``c``, then  190 flops     772         962         no
            a top segment
16          top ``clk`` flops                 n/a           1,977       962         no
17, 18      top ``clk`` flops                 n/a           1,978       962         no
19          top ``clk_reg`` flops             n/a           144         144         no
=========== ================================= ============= =========== =========== ==========

Each segment follows its engine's chain rather than leading into it. The
engines' ``scan_in`` pins then stay wired to the tile's ``scan_in`` ports as
in the RTL, and equivalence, which compares every macro input with
``scan_en`` at 0, sees the same macro inputs as before. Only the tile's
``scan_out`` ports are rewired, which the sign-off configuration allows
because it lists ``scan_in*`` and ``scan_out*`` as inserted ports. Every new
link runs from an engine's ``scan_out`` pin to a top flop's scan input, where
the tile's scan-link timing and the power split's group of scan-link hold
buffers find it.

Chain 19 keeps the ``clk_reg`` flops apart. A chain that passed from one
clock into the other would need a lock-up latch at the crossing, and
``clk_reg`` is asynchronous to ``clk`` in mission mode. As in release 1.1,
each synchronizer's second stage follows its first, no chain ends on a first
stage, and the spare flops stay off the chains.

The build keeps release 1.1's tile targets and the margins below:

=========================================== =================================================================
target                                      value
=========================================== =================================================================
``clk``, mission mode and shift             0.909 ns and 5 ns
``clk_reg``, both modes                     5 ns
setup and hold uncertainty                  27 ps and 8 ps
port input and output delay                 590 ps key stream, 410 ps ciphertext and result, 2,500 ps
                                            register port, from the mean clock arrival
scan input and output delay in shift        2.5 ns
static drop                                 1.75% from the bumps
outline, pins, pin order, bump feed points  those of release 1.1's tile after the metal change
spare cells                                 release 1.1's groups
SLVT share of cells                         at most 28%
step loop, step                             at most 12 cycles, at most 7,600 cycles
``clk`` chain lengths                       within two flops of each other (the floorplan check's chain rule)
setup and hold at sign-off                  close to release 1.1's tile after the metal change (+28.1 ps and
                                            +7.5 ps)
flat timing, both modes                     0 or better
tile tree's mean insertion, SS and FF       no later than release 1.1's 325.3 ps and 179.6 ps
=========================================== =================================================================

Release 1.1's figures are those of the release 1.3 run (*Release 1.3 run,
2026-12-27*), which rebuilt its layouts byte for byte, and the tree's mean
insertion is measured by ``make port-registers`` as under Power recovery. A
full rebuild moves placement and the clock tree, and the key inputs have the
least room. They read +12.1 ps in the flat timing of release 1.1 after the
metal change, and rebuilds that differed only in where the spares stood read
-4.8 and -15.4 ps there (*Spare cells and the metal-only change,
2026-12-26*, Spare groups). Every tile trial is therefore judged by the flat
key-input figure as well as by sign-off's. The hold buffers on the new links
are counted in the power split's scan-link group.

The layout follows release 1.1's tile floorplan and flow, with these
differences:

* The stitch of the ``clk`` chains, above. The setting stays off for every
  released tile, and release 1.1's tile placed again with the changed stitch
  script gives the same floorplan and placement DEF byte for byte.
* The clock tree is built from LVT buffers. With release 1.1's RVT buffers
  the routed tree of this build read 338.9 ps at SS and 185.1 ps at FF,
  later than release 1.1's, because the rebuild places the registers
  differently; clock gates moved to their registers or an LVT root buffer
  alone still left it later at FF. The LVT tree reads 286.7 ps and
  173.6 ps.
* An earlier tree moves the top's registers away from the engines' registers,
  whose clocks follow the engines' own trees behind the trunk, and the flat
  timing counts the key inputs' budget from the mean of all registers, the
  engines' among them. With release 1.1's padding the key inputs then read
  -34 ps flat. The key inputs' buffers and capture registers take the low
  threshold and are padded for hold again on the extracted routes, as in the
  low-power build.
* The repairs pad the key inputs on estimated wires, and on the extracted
  routes they keep some 20 ps of hold at FF above the repair margin, which
  costs about 45 ps of setup at SS. A route stage of the build's own takes
  back, on the extracted routes, each key input's hold buffers from the
  register's end while its FF hold slack in the flow's view stays above
  8 ps; sign-off reads those paths a few ps better than the flow.

``make signoff-scan`` builds the tile, signs it off and runs the project's
own checks on it: the scan shift through every chain, scan links at both
corners, flat timing in both modes with the ECO'd engine's parasitics, both
floorplan checks with the spares and the chain rule, step loop, SLVT share,
RAM power, the four-state runs and the power split against
``bru_tile_metal_eco``. It needs ``make signoff`` first, whose engine
sign-off and metal-change tile it reads. The build's configuration, settings
and make rules (``balanced_scan/``) are kept apart from the released
builds, and its make names them on its command line.

Test patterns made for release 1.1's chains do not fit this build. They must
be generated on the new chain map.

Area build
----------

Release 1.5 builds the 1.1 GHz product again, engine and tile, from RTL to
GDS in a tile one bump pitch narrower: 405 x 225 um against 450 x 225 um,
10% less area. Sixty-four tiles take some 6.5 mm2 of the accelerator at
450 um and 5.8 mm2 at 405 um. The engine is hardened once as
``bru_engine_area`` and the tile ``bru_tile_area`` places four copies of it.
``make signoff-area`` builds both levels, signs them off and runs the
project's own checks on them. Releases 1.1 to 1.4 keep their own settings.

The build's function is release 1.4's. Its sources are the released RTL with
the engine ECO's patch and then the status register's patch applied, its
constraints are release 1.1's, both levels carry spare groups placed by
release 1.1's rule, and the tile's ``clk`` chains are balanced as under Scan
chain balance. The benches, data and mutant draws are those of
``bru_engine_eco`` and ``bru_tile_metal_eco``. The low-power build's clock
gates at the top are not carried, because they change the tile's mutant
draw.

Outline
~~~~~~~

The tile is a whole number of 45 um bump pitches each way, so that every tile
sees the same bumps, and about 2:1, which the tile floorplan check reads as a
width within one pitch of twice the height. The height holds two engines and
the 11 um channel between them. An engine die is at least 85.08 um tall
around its 84 um twiddle RAMs and its two 0.54 um core margins, so the
height needs at least 181.2 um, more than four pitches, and it stays at
225 um. The narrowest width within one pitch of 450 um is 405 um, nine
pitches.

Two smaller tiles were worked out and are not built:

* 405 x 180 um (28% less) needs engines 89 um tall around their 84 um RAMs
  and a channel of 2 um, which moves the ciphertext and result paths onto M7
  over the engines. The tile would sit on 36 bump pairs, and release 1.4's
  static drop scaled to 36 pairs is 1.52% x 50 / 36 = 2.1%, over the 1.75%
  budget.
* A 405 um tile with engines kept at 54% (117.342 um) leaves a spine of
  170.3 um, whose key RAM pin channels come out at about 11.8 um. That is
  under the 14 um that a channel with rows needs, so the key RAMs' row
  registers and serializers would have no place.

The spine keeps the four key RAMs and their 30 um pin channels, and the tile
flow builds it 206.6 um wide:

=============================================== =========================
part                                            width
=============================================== =========================
key RAMs                                        4 x 33.25 = 133.0 um
pin channels                                    2 x 30 = 60.0 um
routing gaps beside the outer key RAMs          2 x 6.48 = 12.96 um
site grid, one site a RAM and four behind each  4 x 0.054 + 2 x 0.216 =
pair                                            0.648 um
spine                                           206.608 um
=============================================== =========================

The north engines' port group reaches up past the key RAM row's lower edge,
so the flow keeps a gap of 6.48 um without rows between each outer key RAM
and its engine for the engine's port routes. Two engines then have
(405 - 206.608) / 2 = 99.196 um each. An engine die is a whole number of
sites, so the widest that fits is a core of 1,816 sites and a die of
99.144 x 106.920 um (10,600 um2), 15.5% narrower than release 1.1's
117.342 um. The height is unchanged, so the spine-facing edge keeps its
length and its pins. The tile floorplan raises a die narrower than twice its
height to twice its height less ``aspect_floor_pitches`` bump pitches, 0 for
every released build and 1 for this one.

Engine RAM arrangement
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RAM arrangement cannot be that narrow, so the area engine's
RAMs are arranged again (``ram_arrangement shared_bank_channel`` in the
engine settings; released engines keep ``released``). The working banks and
twiddle RAMs keep their number, size and function, and every RAM read still
lands in a register in the channel beside the RAM. From west to east:

============================================== ======================== ================================
part                                           release 1.1              area build
============================================== ======================== ================================
core margin                                    0.54 um                  0.54 um
forward twiddle RAM, pins east                 16.72 um                 16.72 um
twiddle pin channel, rows between halos        14.04 um                 16.20 um
inverse twiddle RAM, pins west                 16.72 um                 16.72 um
gap between RAM backs                          2.16 um                  2.16 um
first bank column (banks 0 and 1), pins east   8.36 um                  8.36 um
bank read channel, rows between halos          14.04 um                 18.69 um, shared
second bank column (banks 2 and 3)             8.36 um, pins east       8.36 um, pins west
east of the second column                      18.36 um with rows       2.16 um without rows
core margin                                    0.54 um                  0.54 um
narrowest die                                  108.48 um                92.28 um
die built                                      117.342 um               99.144 um
============================================== ======================== ================================

A channel with rows beside a RAM is at least 14.04 um of rows between two
2.16 um halos. In release 1.1 each bank column has its own read channel east
of it, and the second column faces the butterflies. The area build turns the
second column to face the first across one shared read channel and stands
its back one halo from the core's east edge, which saves 18.36 - 2.16 =
16.2 um. The 6.8 um that the die has beyond the narrowest goes to the two
channels: the twiddle channel gets 16.20 um of rows and the bank read
channel, which takes all four banks' pins, the rest (18.69 um).

Every RAM stands flush with the north edge, and the rows south of the RAMs
take the butterflies and the logic near the ports. The engine copies release
1.1's ECO'd engine's signal pins and moves them with the east edge, so ports,
pin order, M4 pins and their heights are unchanged. The second bank column
reaches down to 36.72 um, so the pins from 34.6 to 42.4 um up the edge stand
beside the bank's back and reach the rows below through the 2.16 um gap.

The statement of work sets the engine's starting utilization at 54%. That
remains the target of the 1.1 GHz product and of every released build. The
area build departs from it on purpose, because the outline is the point of
the build: its synthesized netlist (2,692.5 um2 of cells and 3,932.5 um2 of
RAM) starts at 63.8% of the 98.064 x 105.84 um core, counted as under
Floorplan, and the engine floorplan check holds the build within a point of
its own figure (``AREA_ENGINE_UTILIZATION``), not of 54%. The check also
holds the RAMs' pin edges to the arrangement that the settings name.

The arrangement was proved by a floorplan and placement trial before the
rest was built (*Area build, 2026-12-27*). At placement the worst setup at
SS was +47.8 ps, on a multiplier operand path (release 1.1's engine: +38.3
ps), the RAM reads into their registers had +598.7 ps (banks) and +600.8 ps
(twiddle RAMs) against +591.0 and +599.1 ps in release 1.1's engine, and the
global route ended without overflow (4,034 tracks over at its first pass, 0
after its extra passes).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The accelerator steps its tiles on a 405 um pitch across and 225 um up. Every
tile then sees the same bumps, 9 by 5 VDD and 9 by 5 VSS with 16 um pads on
M9. The VDD bumps stand a quarter pitch in from the tile's south-west corner
in both directions, and the VSS bumps half a pitch from them. The tile's
sign-off takes one feed point on each of the three M9 straps under each
bump, 135 of each net.

The tile draws about 103 mW from 45 bump pairs instead of 50, so each bump
carries 50 / 45 = 1.11 times the current. Release 1.4's static drop of
1.52% scales to 1.52% x 50 / 45 = 1.69% of the 1.75% budget. The engine's
0.75% is counted from its own M6 pins and does not depend on the bumps, but
its cells stand in a narrower core with its RAMs in new places, so it was
measured on the first engine layout before any timing work: 1.17% (VSS) and
1.11% (VDD), over the 0.75% budget. The peak lay at the west end of the bank
read channel, where the tree's root buffer and the RAMs' tap buffers stand
together on rails that only reach M5 straps to the east, every 5.4 um. The
area engine's M5 straps are every 2.7 um instead (``strap_m5`` in its
settings), which took the drop to 0.35% (VDD) and 0.30% (VSS). The M5
tracks that the straps take raised the global route's overflow at its first
pass from 4,034 to 5,207 tracks (0 at the end of both), setup repair then
added 522 cells on the global routes against 3, and sign-off read setup at
+39.6 ps against +18.9 ps and power at 19.50 mW against 18.98 mW.
The tile's drop was read on its first layout, routed from its first
placement with no timing trial between: 1.44% (VDD, at engine 2's supply
pins) and 1.10% (VSS), under the 1.75% budget and under the 1.69% that
scaling gave. The tile's M7 landing and M8 straps are therefore release
1.4's, and the low-power build's power recovery is not used.

Targets and margins
~~~~~~~~~~~~~~~~~~~

The build keeps release 1.1's targets, with the outlines and margins below:

=========================================== =================================================================
target                                      value
=========================================== =================================================================
``clk``, mission mode and shift             0.909 ns and 5 ns
``clk_reg``, both modes                     5 ns
setup and hold uncertainty                  27 ps and 8 ps
port input and output delay                 590 ps key stream, 410 ps ciphertext and result, 2,500 ps
                                            register port, from the mean clock arrival
scan input and output delay in shift        2.5 ns
RAM power                                   2.0 mW each ``fakeram7_256x256``, 1.0 mW every other RAM
static drop                                 0.75% in an engine from its pins, 1.75% in the tile from the
                                            bumps
engine outline                              at most 99.144 x 106.920 um (``die_area_um2`` at most 10,601),
                                            starting utilization as above, ports and pin order of release
                                            1.1's ECO'd engine
tile outline                                405 x 225 um (``die_area_um2`` at most 91,125), channels
                                            between engines at most 12 um, pins placed afresh in release
                                            1.4's order on every edge
spare cells                                 groups at both levels by release 1.1's rule (Spare cells)
SLVT share of cells                         at most 28% at each level
step loop, step                             at most 12 cycles, at most 7,600 cycles
``clk`` chain lengths                       within two flops of each other
setup at sign-off, both levels              at least +10 ps
hold repair margin                          10 ps engine, 5 ps tile, as in release 1.1
flat timing, both modes, SS and FF          0 or better
tile tree's mean insertion, SS and FF       no later than release 1.1's 325.3 ps and 179.6 ps
=========================================== =================================================================

The die areas and the setup margin are goals in the build's limits. The
setup margin is the one that release 1.3 keeps when a build spends slack. As
in releases 1.3 and 1.4, the tile tree's mean insertion stays no later than
release 1.1's, because the key inputs have the least room in the flat
timing, and every tile layout is judged by the flat key-input figures, which
the flat timing check reports, as well as by sign-off's.

Tile layout
~~~~~~~~~~~

The tile follows release 1.4's floorplan and flow (its LVT tree, scan
segments, key input repair and hold trim), with these differences:

* The die is 405 um wide, the engines 99.144 um, and the spine 206.712 um
  between them, with key RAM pin channels of 30.02 um, routing gaps of
  6.48 um beside the outer key RAMs, accumulator RAM channels of 34.61 um and
  engine channels of 10.78 um.
* The tile places its pins afresh (``pin_order_from``), in the order that
  they take along each edge of release 1.4's tile. Each key pin group keeps
  its place beside the key RAM that bounds its channel on the tile centre's
  side, the south pins are spread over the narrower spine, and the west and
  east pins are centred in the channels between the engines. Each pin then
  takes the next track of its layer that keeps the order, stands two tracks
  from the last pin on its layer and keeps a free track from any supply
  strap that reaches the edge. Release 1.1's pins, which the other derivative
  tiles copy, would put the east edge's pins 45 um outside this die.
  Sign-off's frozen comparison holds the tile's ports and pin order to
  release 1.4's tile, and the engine's to release 1.1's ECO'd engine.

The RAM arrangement, the engine's pin copy and M5 straps, the aspect floor
and the pin placement are chosen by the build's configuration (``area/``),
and every released build keeps its own.

A tile of this build does not drop into a 450 um place. The accelerator's
tile pitch, bump array and partner routes must be laid out for 405 um.

Release 1.6
-----------

Release 1.6 builds every tile layout again with the register port's
crossing as set out under *Clocks and resets*, each at its own release's
settings. No other source changes. Each tile keeps its outline, pins, pin
order, bump feed points, constraints and targets, and the metal-only change
is made again on the new ECO'd tile, on the spares nearest the changed
register.

The 1.1 GHz tile copies its signal pins from a pin file written from its
first release's floorplan (``flow/tile/pins_release_1.1.def``, by
``scripts/pin_file.py``). The pin placer places them from the netlist, and
with the register port's changed netlist it moved 195 of the 326.

The 1.1 GHz tile's key inputs are repaired as in the balanced-scan and area
builds. After routing, their buffers and capture registers take the low
threshold, they are padded for hold again on the extracted routes, and the
padding is trimmed back to 8 ps of hold at FF. Rebuilt with release 1.1's
repair alone, which pads them on the global routes, the tile missed setup
on its key inputs at sign-off. The 1.2 GHz and low-power tiles keep their
own repairs without the trim.

The last step of every tile's routing puts a buffer after any input port
that a repair joined straight to logic, and routes the changed nets again.
Only the 1.2 GHz tile needed one (``res_ready``).

The metal-only change branches each net that gains a pin from the nearest
old pin that is its cell's only pin on that net, because a strap joining two
pins of one cell can cover both. A branch whose route leaves router markers
on the changed nets is routed again from the next nearest such pin, up to
four attempts in all.

The engines do not change. Their DEF and GDS files are compared with the
SHA-256 sums of their release run records: release 1.1's two engines in
``make signoff`` (``make check-engine-sums-1.1``), release 1.2's in ``make
signoff-1200``, release 1.3's in ``make signoff-lp`` (before the sign-offs,
so that the low-power tile's listed miss does not stop it) and release 1.5's
in ``make signoff-area``. The tile files in those records, and release
1.4's, which lists only its tile, are rebuilt only at those releases' own
commits.
