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
