Register port mend, 2026-12-28
==============================

A read of the register port that ``rst_n`` alone cut late in its crossing
came back as 0 without ``aborted``. The core side of the bridge cleared its
acknowledge level (``cross_ack``) and its read data (``core_rdata``) in the
core reset, two ``clk`` cycles after ``rst_n`` fell, while the port side
sees that reset through its own synchronizer two ``clk_reg`` cycles later.
An acknowledge that the core had just raised was cut to a pulse of a few
``clk`` cycles. When the acknowledge synchronizer caught the pulse before
the port saw the reset, the port took it as the answer and copied the read
data, which the reset had already cleared. A clear that lands at the
capturing ``clk_reg`` edge also changes all 32 inputs of ``reg_rdata`` at
that edge, so the crossing entry's reason for ``core_rdata`` ("held stable
from before the request rises until after the acknowledge is seen") did not
hold. The low-power patch kept the same reset behind its read clock gate.

Bench
-----

The tile bench's run ``test=regs`` sweeps each reset alone, at its minimum
length, over every ``clk`` cycle of a register request. On the register
port as it stood (a scratch copy of ``c1e36ef`` with the bridge of
``b100913``, not kept), sign-off's bench check failed::

    FAIL  bench        11 of 12 items passed, 24 s
            fail run/test=regs: BENCH FAIL, after: ERROR: [34533000] rst_n sweep 17: the read of q_high returned 00000000 without aborted, expected 00008011

The mend keeps ``cross_ack`` and ``core_rdata`` out of the core reset. The
acknowledge falls only once the core sees the request low, which the request
synchronizer's reset value (1) holds off until the core has left its reset,
and the read data loads only in the access cycle out of reset. The low-power
patch gates the read data's clock with the same condition and no longer
opens it for the reset. After the mend the bench passed in every tile
configuration (``make function-tile``, ``function-metal``,
``function-1200``, ``function-lp``, ``function-scan`` and
``function-area``), the tile's coverage and mutants passed in ``make
function-tile``, and the four-state reset check still found every control
output known after reset (``make check-x-tile``, "control outputs known in
all 4217 clk and 765 clk_reg cycles after reset").

Layout
------

Every tile layout was built again. The engines do not change, and release
1.1's engine DEF was the same byte for byte on the first build.

The 1.1 GHz tile, at release 1.1's settings, failed sign-off on setup::

    FAIL  slack        35 of 36 items passed, 461 s
            fail setup/func/SS: -0.018354 ns (at least 0), key_data[46] to u_key_port.pin_data[46]$_DFF_P_/D; 32 of 14368 endpoints miss, by 0.3127 ns in all

The failing path carries seven hold buffers (about 200 ps at SS) between
``key_data[46]`` and its capture register, put in by the repair on the
global routes, and the capture register's clock arrives 43 ps before that of
the register that the input budget counts from. The repair pads these inputs
in whole RVT buffers on estimated wires, as row 35 of the design review
warns for any full rebuild. Trials on the routed database, each judged by
sign-off's timing checks or the flow's view:

=============================================== ================= ================= ===================
trial                                           flow view, SS     sign-off setup    sign-off hold
                                                setup                               
=============================================== ================= ================= ===================
release 1.1's repair alone                      -18.0 ps          -18.4 ps          +3.1 ps
hold trim to 8 ps (60 buffers, 854.6 ps at FF)  +14.8 ps          +14.2 ps          +3.1 ps
hold trim to 12 ps (27 buffers)                 -4.7 ps           not run           not run
hold trim to 16 ps (17 buffers)                 -16.5 ps          not run           not run
LVT buffers and registers on the key inputs,    +34.4 ps          +36.4 ps          +10.6 ps
padded again on the extracted routes, trim to
8 ps (balanced-scan and area builds' repair)
=============================================== ================= ================= ===================

The last is the repair of the balanced-scan and area builds, and the 1.1 GHz
tile now takes it (``flow/tile/settings.tcl``). The 1.2 GHz and low-power
tiles keep their own repairs, without the trim.

The metal-only change then failed to route on the new ECO'd tile. The
spare cells and nets were found as before (group ``g29``, 5.9 um from
``u_reg_bridge.core_rdata[3]``), but the branch of ``_05975_`` started from
``_25862_/B2``, one of two pins of that cell on the net, which its own
strap covered::

    [ERROR DRT-0073] No access point for _25862_/B2 (OA332x1_ASAP7_75t_R). 1 pins have none

Branches now start from a pin that is its cell's only pin on the net. The
next route left five spacing markers between the branch of ``_05976_``
(from ``_25865_/A2``) and the held wires of ``_09362_`` and ``_05973_`` on
M2, so a branch whose route leaves markers on the changed nets is routed
again from the next nearest pin. The second attempt, with that branch from
``u_regs.locked_bit``'s ``QN``, spliced all nine nets with no marker on a
changed net beyond the four shorts between each branch and its net.

Pins
----

A comparison of the rebuilt 1.1 GHz tile's floorplan with that of commit
``b100913`` (``make floorplan-tile`` there, in a scratch checkout) found 195
of its 326 signal pins in other places or on other layers, for example
``key_data[0]`` at 181.904 um on M7 instead of 183.084 um on M5. The
product's pins came from the pin placer, which places them from the netlist,
so the register port's small netlist change moved them, and every build that
copies them would have moved with it. The tile now copies its pins from a
pin file written from that floorplan (``flow/tile/pins_release_1.1.def``, by
``scripts/pin_file.py``), and its floorplan's pins then equal the released
ones byte for byte. With those pins the flow's own view of the routed tile
read +16.3 ps of setup at SS and +8.4 ps of hold at FF.

Release run
-----------

The first start of the release run, on ``c1e36ef`` with ``make -j3``,
stopped after the engine's sign-off, because the tile's tree stage names
the engine's timing figures, which only the views' rule writes. A second
start on an empty build folder, without ``-j``, was stopped during the
tile's sign-off once a sign-off of the same tile layout in the working
checkout had failed on setup as above. A third start, on ``230fd97`` with the key-input repair and the metal
change's retry, passed every sign-off of ``make signoff`` (the 1.1 GHz tile
at +36.4 ps of setup and +10.6 ps of hold). Meanwhile a trial build of the
low-power tile stopped at its tree stage, where a RAM's clock tap climbed
onto the held root delay buffer's net (ODB-0373; mended in ``bc4186c``),
and then signed off as before, with its listed mutant miss (setup +15.9 ps,
hold +8.5 ps, 97.52 mW). The third start was stopped when the pin
comparison above showed the moved pins. The fourth start, on ``5b8326c``, is
recorded in *Release 1.6 run, 2026-12-28*.
