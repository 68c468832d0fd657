Quillback-BRU interface
=======================

This document gives what you see at the ports of the tile ``bru_tile`` and
of the transform engine ``bru_engine``: signals, transfers, packet formats,
registers, and the outcome wherever two requests can meet on one address or
resource. A cycle is a cycle of the port's clock. Every input is sampled on
the rising edge. The arithmetic is in the specification (*Quillback-BRU
specification*).

Tile ports
----------

============== ===== ===== ========= ==========================================
port           dir   width clock     use
============== ===== ===== ========= ==========================================
clk            in    1               core clock, 1.1 GHz
rst_n          in    1               core slice reset, asynchronous, active low
clk_reg        in    1               register port clock, 200 MHz
rst_reg_n      in    1               register port reset, asynchronous, active low
key_valid      in    1     clk       key beat present
key_data       in    64    clk       key beat
key_credit     out   1     clk       one pulse returns one beat slot
ct_valid       in    1     clk       ciphertext beat present
ct_data        in    64    clk       ciphertext beat
ct_ready       out   1     clk       tile takes the beat
res_valid      out   1     clk       result beat present
res_data       out   64    clk       result beat
res_ready      in    1     clk       partner takes the beat
reg_req        in    1     clk_reg   request, held until acknowledged
reg_write      in    1     clk_reg   1 write, 0 read
reg_addr       in    16    clk_reg   word address
reg_wdata      in    32    clk_reg   write data
reg_ack        out   1     clk_reg   acknowledge
reg_rdata      out   32    clk_reg   read data, valid while reg_ack is 1
scan_en        in    1               scan shift enable (0 in mission mode)
scan_in        in    20              scan chain inputs
scan_out       out   20              scan chain outputs
============== ===== ===== ========= ==========================================

The north edge carries the key stream, the west edge the ciphertext port, the
east edge the result port and the south edge the register port, scan, clocks
and resets. Every port has a register next to its pin.

Key stream
~~~~~~~~~~

The memory fabric sends key beats with ``key_valid``. Each beat uses one
credit. The tile returns credits on ``key_credit``, a one-cycle pulse per
credit, at most one a cycle. The buffer holds 4,096 beats, one step.

* After ``rst_n`` is released the tile waits 16 cycles and then returns
  4,096 credits on 4,096 consecutive cycles.
* From each step's pointwise phase on, the step's 4,096 drained beat slots
  are returned as credits on consecutive cycles, in the order in which they
  drained.
* A beat that arrives while the fabric holds no credit (more beats than
  credits so far) is dropped and sets the error bit ``key_overrun``. The
  credit count is unchanged.
* Beats arriving while the tile's synchronized reset is asserted (while
  ``rst_n`` is low and for up to 3 cycles after it rises) are dropped
  without a flag, because the error bits are held in reset. Beats in the 16
  cycles after that are dropped and set ``key_overrun``.
* The fabric may send a beat in any cycle after it receives the credit,
  including the next cycle, and with any gap.

Beats arrive in the order of the step's rows. Beat ``b`` (0 to 4,095) of a
step goes to engine ``e = b[3:2]``, coefficient ``j = 4 * b[11:4] + b[1:0]``:

========== ==============================================
bits       content
========== ==============================================
31:0       ``K_e0[j]``, Montgomery form, in ``[0, q]``
63:32      ``K_e1[j]``, Montgomery form, in ``[0, q]``
========== ==============================================

Index ``j`` is the position in the forward transform's output order. Steps
follow each other without a gap: beat 4,096 is beat 0 of the next step.

Ciphertext port
~~~~~~~~~~~~~~~

A transfer takes place in a cycle in which ``ct_valid`` and ``ct_ready`` are
both 1. The partner holds ``ct_data`` until the transfer. ``ct_ready`` is 0
while ``rst_n`` is asserted and while the enable bit is 0.

A ciphertext is 1,024 accumulator beats followed by ``n`` mask beats, where
``n`` is the ``n_steps`` register when the first beat is taken:

============ ========== =================================================
beat         bits       content
============ ========== =================================================
0 .. 1,023   31:0       ``A0[j]``, ``j`` = beat number, in ``[0, q)``
0 .. 1,023   63:32      ``A1[j]``
mask ``i``   10:0       ``a_i`` in ``[0, 2,048)``; bits 63:11 are ignored
============ ========== =================================================

The tile takes mask beats one step ahead, so a step never waits for its mask
beat when the partner keeps up.

Result port
~~~~~~~~~~~

A transfer takes place when ``res_valid`` and ``res_ready`` are both 1. The
tile holds ``res_valid`` and ``res_data`` until then. A result is 1,024
beats in the accumulator beats' format, ``j`` = beat number. Results leave
in the order in which their ciphertexts arrived. The next ciphertext's first beat is
taken only after the previous result's last beat has left the accumulator.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake in the ``clk_reg`` domain:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` no later
   than the cycle in which it raises ``reg_req``. It holds all four until
   ``reg_ack`` is 1.
2. The tile carries out the request and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is 1. For a write it is 0.
3. The requester drops ``reg_req``. The tile then drops ``reg_ack``.
4. The next request may start once ``reg_ack`` is 0.

A request crosses into the core clock and back. Out of both resets,
``reg_ack`` rises at most 8 ``clk_reg`` cycles after ``reg_req`` rises and
falls at most 3 ``clk_reg`` cycles after ``reg_req`` falls. The tile carries
out requests in the order they are made, one at a time.

Resets at the register port:

* ``rst_n`` alone: a request that was under way when ``rst_n`` was asserted
  is acknowledged after the core has left reset, without being carried out
  (a read returns 0), and sets the port's ``aborted`` bit, unless the core
  answered it first. A request that starts while the core is in reset waits
  until the core has left reset and is then carried out. In the first 3
  ``clk_reg`` cycles after ``rst_n`` falls, a request under way may still be
  acknowledged normally, with its read data and without ``aborted``, and a
  request raised in those cycles may be aborted instead of waiting. A read
  that does not set ``aborted`` therefore always returns its register's
  value. Register ``0xFFFF`` is served by the port itself and answers within
  4 ``clk_reg`` cycles in every case.
* ``rst_reg_n`` alone: ``reg_ack`` falls and a request under way is lost. A
  write under way may or may not have been carried out. ``rst_reg_n`` clears
  ``aborted``, and a request that it loses never sets ``aborted``, even one
  that ``rst_n`` cut first. After the release, the port takes a new request
  once both sides of the crossing are idle, which takes at most 8 ``clk_reg``
  cycles.
* Both together: all registers take their reset values.

Registers
~~~~~~~~~

Addresses are word addresses. Reads of unlisted addresses return 0 and
writes to them are ignored. Bits outside a register's fields read 0, and
writes to them are ignored.

======== ============ ====== ==================================================================
address  name         access content
======== ============ ====== ==================================================================
0x0000   control      R/W    bit 0 ``enable``: writing 1 sets it, writing 0 has no effect; reset 0
0x0001   status       R      bit 0 ``idle``, bit 1 ``enable``, bit 2 ``keys_ready``
0x0002   error        R/W1C  bit 0 ``key_overrun``, bit 1 ``config_locked``; sticky, reset 0
0x0003   q_high       R/W    bits 15:0 ``q_h``; reset 0
0x0004   n_steps      R/W    bits 10:0 ``n``, mask coefficients a ciphertext; reset 0
0x0800+t twiddle      W      bits 31:0 twiddle lane ``t[1:0]`` of table entry ``t``, see below
0xFFFF   port_status  R/W1C  bit 0 ``aborted`` (sticky), bit 1 ``core_in_reset``; ``clk_reg`` side
======== ============ ====== ==================================================================

``idle`` is 1 when no ciphertext is being taken, processed or returned.
``keys_ready`` is 1 when the key buffer holds all 4,096 beats of the next
step.

Writes to ``q_high``, ``n_steps`` and ``twiddle`` are carried out only while
``enable`` is 0. While it is 1 they are ignored and set ``config_locked``.
Since ``enable`` is cleared only by ``rst_n``, configuration never changes
while a ciphertext is in use.

Twiddle writes: address ``0x0800 + t`` with ``t`` in ``0 .. 2,047``. Bit
``t[10]`` selects the table (0 forward, 1 inverse), ``t[9:2]`` the word and
``t[1:0]`` the lane. A write to lane 0, 1 or 2 is held in that lane's staging
register in every engine. A write to lane 3 writes the whole word
``t[10:2]`` with the three staging registers and the new lane 3. A partial
word therefore takes the last value written to each missing lane since
``rst_n`` (0 after reset), whatever word that value was meant for. You write
each word's lanes 0, 1, 2 and then 3. Reading a twiddle address returns 0.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
configuration or twiddle write while enable is 1   ignored; ``config_locked`` is set
writing 0 to ``enable``                            no effect
ciphertext offered while enable is 0               not taken (``ct_ready`` stays 0)
key beat without a credit                          dropped; ``key_overrun`` is set
error bit set by hardware as a write clears it     stays set (setting wins)
partial twiddle word                               missing lanes take their staging registers' values
access in the first cycle after ``rst_n`` ends     ``ct_ready`` and ``key_credit`` are 0; register requests
                                                   wait for the crossing; a key beat is dropped
access in the first cycle after ``rst_reg_n`` ends a request is taken once both sides are idle
request under way when ``rst_n`` is asserted       acknowledged after release, not carried out, ``aborted``
                                                   set, or acknowledged normally with its read data and
                                                   ``aborted`` left at 0 in the first 3 ``clk_reg`` cycles
                                                   after ``rst_n`` falls
request raised while the core is in reset          waits and is carried out after release, or, if raised
                                                   in the first 3 ``clk_reg`` cycles after ``rst_n`` falls,
                                                   aborted as above
request under way when ``rst_reg_n`` is asserted   lost, no acknowledge; a write may or may not be carried out
================================================== ===========================================================

Engine ports
------------

The engine's ports are on its spine-facing edge, grouped at the end nearest
the tile centre. Every input and output is registered inside the engine.

============== ===== ===== ======================================================
port           dir   width use
============== ===== ===== ======================================================
clk            in    1     core clock
rst_n          in    1     synchronous reset, active low, already synchronized
cmd_valid      in    1     command strobe
cmd_op         in    2     0 forward, 1 pointwise, 2 pointwise-sum, 3 inverse
busy           out   1     a phase is running
cfg_q_high     in    16    ``q_h``, static while busy
in_valid       in    1     input beat
in_data        in    64    digits (forward) or a sum (pointwise-sum)
key_valid      in    1     key beat
key_data       in    64    ``{K_e1[j], K_e0[j]}``
out_valid      out   1     output beat
out_data       out   64    products or inverse results
tw_write       in    1     twiddle lane write
tw_addr        in    11    table, word and lane, as the tile's twiddle address ``t``
tw_data        in    32    twiddle lane
scan_en        in    1     scan shift enable
scan_in        in    4     scan chain inputs
scan_out       out   4     scan chain outputs
============== ===== ===== ======================================================

Commands
~~~~~~~~

The engine takes a command in a cycle with ``cmd_valid`` = 1 and ``busy`` =
0. ``busy`` is 1 from the second cycle after the command until the phase
ends. A command given while ``busy`` is 1, or in the cycle right after a
command, is ignored. Input beats belong to the command before them and may
start in the cycle after it. Beats may have gaps. Beats outside a phase that
takes them are ignored.

================ ================================================================================
phase            ports
================ ================================================================================
forward          512 input beats ``{G[2c + 1], G[2c]}``, ``c`` = 0 to 511, then the transform
pointwise        1,024 key beats, ``j`` = 0 to 1,023; for each, an output beat
                 ``{mont(F[j], K_e1[j]), mont(F[j], K_e0[j])}`` a fixed number of cycles later
pointwise-sum    as pointwise, and 1,024 input beats ``S[j]`` in bits 31:0, ``j`` = 0 to 1,023,
                 each written over ``F[j]``
inverse          the transform, then 512 output beats ``{x[2c + 1], x[2c]}``, ``c`` = 0 to 511,
                 on consecutive cycles
================ ================================================================================

``F`` is the working polynomial in place. After forward it is ``NTT(G)``.
After pointwise-sum it is ``S``. Sum beat ``j`` must not arrive before
output beat ``j`` has left. The pointwise phase ends when its last output
has left, the pointwise-sum phase when its last sum is written as well, and
the inverse phase with its last output.

The pointwise output latency is the same for every beat and every engine,
so four engines given the same beats in the same cycles answer in the same
cycles. Products can equal ``q`` (before the ECO).

``out_data`` is 0 after reset and holds the last beat between beats.

The engine registers ``rst_n`` once more inside, so it takes no command,
beat or twiddle write in the first two cycles after ``rst_n`` rises at its
port.

Twiddle writes (``tw_write``) are taken only while ``busy`` is 0, with the
lane staging of the tile's twiddle registers. ``cfg_q_high`` must not
change while ``busy`` is 1.

Scan
~~~~

``scan_in`` and ``scan_out`` are joined to the chains when the scan flip-flops
are stitched in the layout. In the RTL of both levels ``scan_out`` is 0.
