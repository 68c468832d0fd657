The 1.2 GHz grade, 2026-12-26
=============================

This record covers the first builds of ``bru_engine_1200`` and
``bru_tile_1200``: release 1.1's function, built again from the metal
change's patched sources for a 0.833 ns core clock (``make signoff-1200``).
Every layout was built by ``make`` with four threads, and sign-off was 1.6d.
Trials were built into folders of their own (``make
GRADE_1200_ENGINE_BUILD=... GRADE_1200_ENGINE_SETTINGS=...``) and judged by
``signoff run --only ir,slack,clocks`` on a copy of the configuration that
names them; the figures below are sign-off's unless marked as the layout
flow's.

Engine
------

Synthesis for 0.833 ns gave 19,042 cells (18,731 for 0.909 ns in release
1.1) and estimated the clock met with 0 ps to spare. With the 1.1 grid and
settings, the routed engine signed off with +30.2 ps of setup, +0.6 ps of
hold and 0.698% of drop, without SLVT: setup repair never reached its second
pass, where SLVT joins, because the first pass closed every path. The first
placement, before the repair kept SLVT to a second pass, had swapped 6,124
cells (30%) to SLVT. Hold stood on the twiddle write inputs (``tw_addr`` into
``twiddle_address``), whose registers are clocked 27 ps after the mean at FF.

The drop peaked at the top row where it ends beside the twiddle RAMs
(``u_twiddle.word_held[6]`` at 32.7, 105.6 um). Each trial changed the grid
alone or with the hold margin, from the floorplan on:

================================================ ========= ======== ======= =============================================
grid and hold margin                             setup ps  hold ps  drop    peak
================================================ ========= ======== ======= =============================================
1.1 grid (M5 at 5.4 um), 10 ps                   +30.2     +0.6     0.698%  top row beside the twiddle RAMs
M5 pairs added over the twiddle channel, 10 ps   +24.5     +10.7    0.818%  ``clkbuf_ram_tap_g_bank[2]``, bank column
the same, 16 ps                                  +20.1     +13.3    0.778%  ``clkbuf_0_clk``, bank column
M5 pairs beside every RAM edge, 10 ps            +25.5     +10.0    0.770%  ``clkbuf_ram_u_twiddle.g_table[1]``, top row
the same, 16 ps                                  +29.2     +10.0    0.770%  the same
1.1 grid, 16 ps                                  +19.5     +9.0     0.698%  top row beside the twiddle RAMs
M5 at 2.7 um everywhere, 16 ps                   +19.0     +13.8    0.359%
================================================ ========= ======== ======= =============================================

Both local remedies moved the peak to the next row end where a large clock
buffer (a RAM's clock buffer or the root) stands beside a RAM, because the
current of such a buffer comes up one via stack from M2 to M5. The denser M5
grid halved the drop for 0.5 ps of setup against the same hold margin (in
release 1.1 it had cost 12.6 ps in the layout flow's reading). The grade
keeps it, with the hold margin at 16 ps (``grades/1200/engine.tcl``); the
grid was settled before any timing repair of the final layout.

The final engine signed off in full (SIGNOFF PASS, 28 passed; the record
check was left out by the record run itself) with +19.0 ps of setup at SS,
+13.8 ps of hold at FF, 0.359% of drop and 21.02 mW, and no SLVT cell.

Tile
----

The grade's first tile read the 1.1 engine's abstract: the top make exported
its view folder and the grade's make left it as it was, so 103 nets ended
off the grade engine's pins and extraction could not order them
(``ODB-0395``). The grade now names its own view folder.

With the grade's engine, the layout flow read -0.9 ps of setup and -11.9 ps
of hold after routing. The hold misses were scan links between key lanes::

    171.4  171.4   clock network delay (propagated)     (lane 2, FF)
    226.1  226.1   clock network delay (propagated)     (lane 3, FF)
                   -11.9   slack (VIOLATED)

Each key lane's clock gate stood by its enable logic at one end of the lane,
and drove leaf buffers up to 80 um away over one wire (74 to 93 ps at FF).
The tree stage now moves each clock gate to the middle of its registers
(43 gates) before the tree is built, where the grade asks for it. The tree
then spanned 348.9 to 371.5 ps at SS, against 341.8 to 415.5 ps, and the
layout flow read +3.6 ps of setup and +2.1 ps of hold.

That tile signed off on every check but ``frozen`` (29 passed): the pin
placer had placed 154 pins and ordered 150 differently from release 1.1's
tile. The floorplan now copies every signal pin from release 1.1's tile
after the metal change (``pins_from``), and ``frozen`` passes.

The key inputs then missed at sign-off: -14.2 ps of setup and -4.8 ps of
hold, on inputs whose registers stood 11 ps after the mean at SS and 6 ps at
FF. A key input has 216 ps from the mean edge to its register's setup, the
clock paths of the budgets' reference register and of the capture register
lose 5% each to the derates (about 37 ps at SS and 20 ps at FF), and each
RVT buffer of hold padding costs 32 ps at SS for 14 ps at FF. Three attempts
followed, each judged by sign-off's slack on a trial build:

====================================================================== ========== ==========
attempt                                                                setup ps   hold ps
====================================================================== ========== ==========
pins copied, the flow as before                                        -14.2      -4.8
hold buffers of the key inputs taken off after routing and padded      -14.7      +4.7
afresh on the extracted routes (``flow/tile/route_repair.tcl``)
the same with LVT buffers, input buffer and capture register on the    -0.5       +5.1
key inputs, 3 ps hold margin
the same with a 1 ps hold margin                                       +8.9       +1.5
====================================================================== ========== ==========

LVT's delay grows by 1.76 times from FF to SS where RVT's grows by 1.90, and
the LVT scan flop's setup time at SS is 5 ps shorter on a falling input, so
the same hold padding costs less setup. The layout flow itself reads these
paths about 15 ps worse than sign-off, because it loads both corners in one
session and so counts both corners' budgets from one reference register,
where sign-off takes the register nearest each corner's own mean; its last
hold repair there may therefore take setup slack.

The second setup pass, where SLVT joins, had sized cells on paths that met
as well (3,415 SLVT cells, 11.0% of the tile's, in the first record build).
It is now held to the cells of failing paths, and the tile keeps 3 SLVT
cells. The engine's layout was unchanged by this (same DEF).

Release 1.1 unchanged
---------------------

The flow scripts that both grades share now read a grade's settings,
threshold voltages, pins and configuration only when make names them. After
those changes, the 1.1 engine and tile were rebuilt into a scratch build
folder with four threads (``make BUILD=... gds-engine gds-tile``), and their
DEF and GDS equalled release 1.1's byte for byte. ``make
check-layout-sums-1.1`` compares the five 1.1 layouts' DEF and GDS with the
sums typed from the release 1.1 record (``runs/release-1.1-layouts.sha256``),
and ``make test-layout-sums-1.1`` showed it failing on a copy of the tile DEF
with one byte changed::

    check_layout_sums: FAIL build/checks/layout_sums_bad/bru_tile.def: 4ee45748...e82ba, listed e5e0742a...fdee5cb
    check_layout_sums: files listed 10, failed 1
    test-layout-sums-1.1: PASS the DEF with one byte changed fails

``make check-grade-bench`` (in CI) found both grade design files' bench
entries equal to the locked ``bru_engine_eco`` and ``bru_tile_metal_eco``
ones, and ``make test-grade-bench`` showed it failing on a copy without the
run ``+test=regs``.

Sign-off
--------

``make SIGNOFF_RECORD=--record signoff-engine-1200`` and
``signoff-tile-1200`` wrote the grade's rows into ``runs/signoff.csv`` and
left the 1.1 rows as they were (22:11 UTC for the tile)::

    SIGNOFF PASS bru_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bru_tile_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================================== ================= =================
figure                                      bru_engine_1200   bru_tile_1200
=========================================== ================= =================
setup slack, SS                             +19.0 ps          +13.4 ps
hold slack, FF                              +13.8 ps          +1.4 ps
static drop                                 0.359%            1.675%
power                                       21.02 mW          114.0 mW
cells at synthesis                          19,036            23,447
placed cells                                22,134            32,638
SLVT share (``make check-slvt-*``)          0.00%             0.01% (3 cells)
step cycles                                                   7,169
=========================================== ================= =================

``make checks-1200`` passed every own check on the grade: flat timing func
+6.8 ps setup at SS and +3.0 ps hold at FF, shift +533.5 and +3.0 ps; scan
links with ``scan_en`` free, hold +13.8 ps in the engine and +3.0 ps at the
tile and flat; step loop 10 cycles; both floorplan checks with the spares
(worst 23.9 um in the engine, 23.7 um in the tile); RAM power within 1% of
2.182 and 1.091 mW; the power rule in all 11 engine runs at 0.833 ns;
scan shift through every chain; outputs known after reset on the RTL and
the netlists.

On the key inputs the flat timing and the tile's sign-off differ by some
6 ps: ``key_data[26]`` has +6.8 ps of setup flat and +13.4 ps at sign-off,
``key_data[32]`` +6.7 ps and +1.4 ps of hold. The flat script loads both
corners in one session, as the layout flow does, so its budgets count from
one reference register for both corners; the paths inside the tile are the
same.

Key input registers
-------------------

``make port-registers`` on release 1.1's tile after the metal change and
``make port-registers-1200`` on the grade give each key input register's
clock arrival less the mean over the tile's registers, at SS and FF, and the
buffers on its input (the input buffer and the hold padding). Before, in
release 1.1, and after, in the grade:

========================== ======== ======== ========= ======== ======== =========
register                   SS       FF       buffers   SS       FF       buffers
========================== ======== ======== ========= ======== ======== =========
pin_data[0]                -1.7     -0.3     5         +5.0     +0.7     5
pin_data[1]                -1.7     -0.2     4         +3.3     -1.2     5
pin_data[2]                -2.1     -0.7     4         +4.5     +0.1     5
pin_data[3]                -1.8     -0.2     5         +5.0     +0.6     6
pin_data[4]                -0.7     +0.7     4         +3.0     -1.5     5
pin_data[5]                -0.6     +0.8     5         +5.0     +0.6     6
pin_data[6]                -1.8     -0.3     5         +3.3     -1.1     5
pin_data[7]                -2.1     -0.6     4         +3.3     -1.1     5
pin_data[8]                -1.6     -0.3     5         +5.6     +1.2     6
pin_data[9]                -2.3     -0.8     4         +5.0     +0.7     6
pin_data[10]               -0.1     +1.3     6         +5.1     +0.8     6
pin_data[11]               -0.1     +1.3     5         +3.2     -1.2     5
pin_data[12]               -2.1     -0.7     4         +4.3     -0.0     6
pin_data[13]               -2.1     -0.7     4         +5.0     +0.6     5
pin_data[14]               -0.1     +1.3     6         +5.2     +0.8     6
pin_data[15]               -1.9     -0.3     4         +3.3     -1.1     5
pin_data[16]               -1.9     -0.4     4         +4.3     -0.0     5
pin_data[17]               -0.1     +1.3     6         +3.1     -1.4     6
pin_data[18]               -0.4     +1.0     5         +5.0     +0.6     6
pin_data[19]               -2.1     -0.5     5         +4.9     +0.6     6
pin_data[20]               -1.8     -0.3     4         +4.5     +0.1     5
pin_data[21]               -0.2     +1.2     6         +5.1     +0.8     5
pin_data[22]               -2.3     -0.9     4         +5.0     +0.7     5
pin_data[23]               -2.0     -0.4     5         +5.5     +1.1     6
pin_data[24]               -2.0     -0.5     5         +5.1     +0.8     5
pin_data[25]               -2.1     -0.5     5         +5.1     +0.8     5
pin_data[26]               -0.6     +0.8     5         +3.2     -1.3     6
pin_data[27]               -2.3     -0.8     5         +5.6     +1.1     6
pin_data[28]               -1.8     -0.2     4         +4.9     +0.6     5
pin_data[29]               -1.7     -0.3     5         +5.0     +0.6     5
pin_data[30]               -2.1     -0.5     5         +4.5     +0.2     5
pin_data[31]               -1.7     -0.1     5         +4.5     +0.1     5
pin_data[32]               -2.4     -4.8     4         +5.5     +3.8     4
pin_data[33]               -2.5     -4.5     4         +6.7     +4.7     5
pin_data[34]               +4.8     -0.5     4         +3.5     +4.0     5
pin_data[35]               -2.6     -4.6     4         +6.4     +4.5     5
pin_data[36]               +4.6     -0.7     5         +6.5     +4.7     5
pin_data[37]               -2.1     -4.4     4         +6.7     +4.7     5
pin_data[38]               -2.5     -4.5     4         +6.3     +4.4     5
pin_data[39]               -2.5     -4.5     4         +3.5     +4.0     5
pin_data[40]               -2.5     -4.5     4         +6.0     +4.3     5
pin_data[41]               -2.1     -4.4     4         +6.3     +4.6     5
pin_data[42]               +6.3     +1.2     5         +6.0     +4.3     5
pin_data[43]               -2.6     -4.6     4         +5.8     +4.1     4
pin_data[44]               -2.0     -4.4     4         +6.4     +4.5     4
pin_data[45]               +6.5     +1.3     5         +6.3     +4.7     5
pin_data[46]               +4.6     -0.7     4         +3.3     +3.8     5
pin_data[47]               -2.0     -4.0     4         +3.6     +4.1     5
pin_data[48]               +6.0     +0.9     5         +6.4     +4.5     5
pin_data[49]               -2.6     -4.7     4         +3.7     +4.2     5
pin_data[50]               -2.2     -4.6     4         +6.2     +4.5     5
pin_data[51]               -2.5     -4.6     4         +6.3     +4.4     5
pin_data[52]               -2.3     -4.7     4         +6.3     +4.6     5
pin_data[53]               +5.8     +0.7     5         +3.4     +3.9     5
pin_data[54]               -2.3     -4.2     4         +3.6     +4.2     5
pin_data[55]               -2.1     -4.5     4         +5.8     +4.0     4
pin_data[56]               +6.4     +1.2     5         +6.2     +4.5     5
pin_data[57]               +6.2     +1.1     5         +6.5     +4.6     5
pin_data[58]               +5.3     +0.1     4         +6.0     +4.2     5
pin_data[59]               -2.1     -4.0     4         +5.9     +4.2     5
pin_data[60]               +5.9     +0.7     4         +6.5     +4.6     5
pin_data[61]               -2.4     -4.3     4         +6.4     +4.5     5
pin_data[62]               +5.5     +0.3     4         +6.0     +4.3     5
pin_data[63]               -1.9     -3.9     4         +6.2     +4.3     5
pin_valid                  +2.2     +2.2     5         +5.5     +0.6     5
========================== ======== ======== ========= ======== ======== =========

In release 1.1 the key input registers stood within -2.6 to +6.5 ps of the
mean at SS and -4.8 to +2.2 ps at FF, with 292 buffers on their 65 inputs,
so they were not in the tree's late tail there; the padding came from the
derates' pessimism on the two clock paths. In the grade they stand within
+3.0 to +6.7 ps at SS and -1.5 to +4.7 ps at FF, with 334 buffers, most of
them LVT. The late tail of the grade's first tile was the key lanes' gated
registers, which the moved clock gates removed.
