Area build, 2026-12-27
======================

This record covers the first builds of ``bru_engine_area`` and
``bru_tile_area``, release 1.4's product built again in a 405 x 225 um tile
(``make signoff-area``, the specification's section "Area build"). Every
build used the metal change's patched sources, release 1.1's ECO'd engine
layout for the engine's pins and release 1.4's tile layout for the tile's
pin order, as ``make signoff`` and ``make signoff-scan`` build them, four
layout threads and sign-off 1.6d. The engine trials were built into folders
of their own (``make finish-engine-area AREA_ENGINE_BUILD=build/trials/NAME``)
and judged at placement by the flow's figures and a probe of the RAM-read
paths, and after routing by ``signoff run signoff/bru_engine_area.toml``.

Engine RAM arrangement
----------------------

The first floorplan placed the RAMs as the settings ask, and the engine
floorplan check passed with them (from the floorplan log)::

    macros.tcl: u_twiddle.g_table\[0\].u_ram.u_ram at (0.54, 21.6) MY
    macros.tcl: u_twiddle.g_table\[1\].u_ram.u_ram at (37.8, 21.6) R0
    macros.tcl: g_bank\[0\].u_ram.u_ram at (56.699999999999996, 71.28) MY
    macros.tcl: g_bank\[2\].u_ram.u_ram at (88.07400000000001, 71.28) R0
    macros.tcl: twiddle channel 16.20 um of rows, bank read channel 18.69 um of rows
    pins.tcl: 270 pins copied from .../eco/bru_engine/6_final/bru_engine.def, moved -18.198 um
    floorplan.tcl: starting utilization 63.8%
    check_floorplan: PASS fakeregfile_128x64 pin edges west to east east east west west: east east west west

The placement trial judged the arrangement before the rest was built. A
probe timed every RAM output into its register at SS on the placed engine,
with the same probe on release 1.1's placed engine for comparison:

=========================================== ==================== ====================
figure, placed engine                       area engine          release 1.1 engine
=========================================== ==================== ====================
starting utilization                        63.8%                54%
worst setup at SS                           +47.8 ps             +38.3 ps
worst paths                                 multiplier operands  multiplier operands
                                            and products         and products
bank RAM reads into their registers, SS     +598.7 ps            +591.0 ps
twiddle RAM reads into their registers, SS  +600.8 ps            +599.1 ps
global route overflow, first pass and end   4,034 and 0 tracks   n/a
=========================================== ==================== ====================

The picture of the routed engine (``doc/images/bru_engine_area_routed.png``)
shows the twiddle pair at the west edge, the two bank columns facing each
other to the east and the rows under the RAMs holding the butterflies.

Engine drop
-----------

The first engine layout passed every sign-off item but the drop, which was
measured before any timing work::

    FAIL  ir           0 of 2 items passed, 309 s
            fail drop/VDD: 1.1127 % (at most 0.75), 7.79 mV at clkbuf_ram_tap_g_bank[2].u_ram.u_ram (67.608, 45.63)
            fail drop/VSS: 1.171 % (at most 0.75), 8.2 mV at clkbuf_ram_tap_g_bank[2].u_ram.u_ram (67.608, 45.36)

A map of the voltage file in 8 um bins put the peaks at the west end of the
bank read channel, at 40, 64 and 96 um up, and the worst cells there were
the tree's root buffer and the RAMs' tap buffers, which the tree stage
places beside the driver that they hang from. Those rows are fed by M5
straps every 5.4 um, and the channel's rails start 2.16 um east of the first
bank column, so the cluster drew its current along 2 to 3 um of rail. The
second build took the engine's M5 straps to every 2.7 um and changed
nothing else:

======================================= ========================= =========================
figure                                  M5 straps every 5.4 um    every 2.7 um (recorded)
======================================= ========================= =========================
drop, VDD and VSS                       1.11%, 1.17%              0.35%, 0.30%
global route overflow, first pass, end  4,034, 0 tracks           5,207, 0 tracks
cells added by setup repair on routes   3                         522
sign-off setup, SS                      +18.9 ps                  +39.6 ps
sign-off hold, FF                       +10.0 ps                  +12.3 ps
power, workload                         18.98 mW                  19.50 mW
cell area                               3,219.9 um2               3,278.2 um2
======================================= ========================= =========================

The recorded engine is the second build, run again in ``build/bru_engine_area``
with the same DEF byte for byte. Its sign-off with ``--record``::

    figures: synth_cells=18487 die_area_um2=10600 core_area_um2=10379 cell_area_um2=3278.2 wire_length_um=1.4621e+05 power_mw=19.502 period_ns=0.909 setup_slack_ns=0.039562 hold_slack_ns=0.012346 ...
    SIGNOFF PASS bru_engine_area: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Tile pins
---------

The tile floorplan gave the planned outline at once::

    floorplan.tcl: die 405.0 x 225.0 um, 9 x 5 bump pitches
    floorplan.tcl: engine channels 10.776 um west, 10.776 um east
    floorplan.tcl: key RAM row at 140.40 um, pin channels 30.024 um, engine gaps 6.48 and 6.48 um
    floorplan.tcl: accumulator row at 19.44 um, pin channels 34.614 um, engine gaps 0.00 and 0.00 um

The pins placed in release 1.4's order took three builds. In the first the
script set each pin's origin on the die edge, where release 1.4's origins
stand 35 to 42 nm inside it, so every pin reached half outside the die;
extraction then found 38 port nets open (``key_credit``, ``res_data``,
``scan_in`` and ``scan_out`` among them) and the route stage stopped. In the
second the pins kept their inset, but this floorplan's M6 straps run to the
east edge through the result pins' heights, where release 1.4's stop 0.12
to 1.2 um short of it, and the walk past the straps pushed the result group
up until ``res_data[7]`` stood 42 nm from a strap and the router found no
access to it. The third keeps a free track between a pin and any strap that
reaches the edge and centres the west and east groups in the channels
between the engines; it routed with no router violation and no open net.
Sign-off's frozen comparison found 0 changes of ports and pin order against
release 1.4's tile.

Tile results
------------

The tile was built once from its floorplan to GDS and signed off, and its
drop was read on that layout before any timing work: 1.44% (VDD, at engine
2's supply pins) and 1.10% (VSS), under the 1.75% budget and under the 1.69%
that scaling release 1.4's drop to 45 bump pairs gave, so no remedy was
needed. The figures, beside release 1.4's tile from its release run:

======================================= ====================== ======================
figure                                  ``bru_tile_area``      ``bru_tile_scan``
======================================= ====================== ======================
die                                     405 x 225 um           450 x 225 um
sign-off setup, SS                      +39.9 ps               +49.0 ps
sign-off hold, FF                       +2.5 ps (key inputs)   +9.1 ps
flat timing, func, SS setup, FF hold    +37.8 ps, +5.6 ps      +19.6 ps, +9.1 ps
flat key inputs, SS setup, FF hold      +37.8 ps, +41.7 ps     +20.8 ps, +38.8 ps
flat timing, shift, SS setup, FF hold   +616.3 ps, +5.6 ps     +622.5 ps, +9.1 ps
tile tree mean, SS and FF               242.7 ps, 149.0 ps     286.7 ps, 173.6 ps
scan links, hold, engine, tile, flat    +12.3, +10.5, +10.5 ps +9.2, +11.1, +9.2 ps
drop, VDD                               1.44%                  1.52%
power, workload                         104.97 mW              103.08 mW
placed cells                            29,024                 28,418
global route overflow, first pass, end  31,988, 35 tracks      32,879, 58 tracks
======================================= ====================== ======================

The worst hold at sign-off is on the key inputs (``key_data[31]`` into
``u_key_port.pin_data[31]``), where the key input hold trim leaves 8 ps in
the flow's view of the extracted routes, which sign-off reads 5.5 ps lower
on this layout (in release 1.4's it read 4.9 ps higher). It passes, but it
is the smallest hold margin of any released tile. A trial built the tile
again with a 16 ps trim margin (``build/trials/area_k16``, judged by
``signoff run ... --only timing`` and ``make flat-timing-area`` on that
run): the trim took one hold buffer off the key inputs instead of 48,
sign-off read +9.3 ps of hold and the same +39.9 ps of setup, and the flat
key inputs had +18.0 ps of setup and +49.4 ps of hold. The release keeps
the 8 ps margin that the record run was built with, because the trial came
after the release run had started. The shorter tree (242.7 ps
at SS against 286.7 ps) comes from the 45 um narrower die.

The project's own checks on these layouts passed: step loop 10 cycles,
SLVT 0% at both levels, four-state runs, scan shift through every chain
(four engine chains of 772 and tile chains of 963, 962 and 144), both
floorplan checks with spares and chain balance, RAM power within 1%, flat
timing and scan links as above, and the port register arrivals
(``make checks-area``).

Power split
-----------

``make power-split-engine-area power-split-tile-area`` on the record runs'
sign-off reports, against release 1.1's ECO'd engine and release 1.4's tile
from release 1.4's run (mW in the workload, cells in brackets):

============================ ====================== ====================== ====================== ======================
class                        ``bru_engine_eco``     ``bru_engine_area``    ``bru_tile_scan``      ``bru_tile_area``
============================ ====================== ====================== ====================== ======================
flip-flops                   4.500 (3,103)          4.452 (3,098)          5.280 (6,133)          5.273 (6,128)
multipliers and reductions   3.575 (9,271)          3.426 (8,982)          0.530 (9,030)          0.544 (8,992)
data path, other             2.539 (8,028)          2.763 (8,457)          1.326 (11,022)         1.285 (11,109)
clock buffers                1.848 (295)            2.270 (397)            2.747 (526)            2.821 (497)
clock gates                  0.247 (35)             0.225 (35)             0.051 (43)             0.044 (43)
hold buffers, scan links     0.043 (278)            0.068 (463)            0.048 (1,020)          0.051 (1,091)
hold buffers, key inputs     0.016 (188)            0.015 (174)            0.059 (266)            0.035 (156)
hold buffers, RAM inputs     0.001 (40)             0.002 (111)            0.000 (22)             0.054 (567)
hold buffers, other          0.012 (305)            0.022 (413)            0.020 (356)            0.051 (441)
whole level                  19.05                  19.50                  103.08                 104.97
============================ ====================== ====================== ====================== ======================

The engine's 0.45 mW more is mostly its clock tree (102 more buffers in
the narrower core, +0.42 mW), and the tile's 1.89 mW more is mostly its
four engines. The tile's hold buffers on RAM inputs grew from 22 to 567
(+0.054 mW); the tree's earlier arrival and the RAM clock lead were not
looked into further, since the whole tile's hold buffers take 0.19 mW.
