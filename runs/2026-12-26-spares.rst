Spare cells and the metal-only change, 2026-12-26
=================================================

Release 1.0 had no spare cells, so no change after tape-out could be made
without new base layers. This round adds spare groups to both levels, makes
the engine GDS repeatable, and makes the tile's status error bit a metal-only
change on the ECO'd tile. Every layout below was built from the committed
flow by ``make`` with four threads; the sign-off command was 1.6d.

Spare groups
------------

The first insertion seeded a group in every 36 um square of the core that
held rows and added groups where a row stayed over 24 um from every group:
12 engine groups and 55 tile groups. The placement that followed gave the
tile a tree of 5,988 sinks with the spare flops among them, clocked from
336.6 to 366.8 ps at SS against 328.4 to 343.6 ps in release 1.0; hold
repair took 2,927 cells against 1,891, six of them on the key port's inputs,
and the layout flow read -4.8 ps of setup on ``key_data[28]`` into
``u_key_port.pin_data[28]``::

    378.6  378.6   clock network delay (propagated)
    590.0  968.6 v input external delay
     28.6 1030.3 v hold6017/Y (BUFx2_ASAP7_75t_R)
    ...
                             -4.8   slack (VIOLATED)

The placement now chooses groups greedily: rows are sampled every 1.08 um
across and 2 um along, each group goes to the sample that reaches the most
samples not yet within 24 um of a group, and a group whose samples the others
all reach is dropped. This gave 15 engine groups (every sample within 23.9
um) and 55 tile groups (24.0 um).

Two ways of clocking the spare flops were tried on the tile:

* Taking the spare flops off the clock before the tree builder and hanging
  each on the nearest leaf net afterwards. The tree came out 25 ps earlier
  than the engines' own insertion, the engine port registers were 43 ps ahead
  of the engines' registers (release 1.0: 7 ps), and the flow read -12.0 ps of
  hold inside the key port. This was dropped, also because the
  specification leaves the spare flops to the tree builder.
* Leaving the spare flops to the tree builder, on the engine built as above:
  -15.4 ps of setup on ``key_data[3]``, again behind four hold buffers.

The consistent rebuild, every stage from the same flow, then gave the tile
+27.8 ps of setup and +6.9 ps of hold in the layout flow's own reading, and
this is the layout signed off below. The tile's timing at the key port moves
by tens of picoseconds between layouts that differ only in where the spares
stand, through the tree's spread at the key port registers and the hold
buffers on their inputs.

The first full sign-off of the metal change failed to read the start DEF::

    ERROR: Cannot add cell `\spare_g00_tie' because a signal with the same name was already created

The tie cell and its net had the same name, which a Verilog netlist cannot
hold. The net is now ``spare_<group>_low``.

Engine GDS
----------

The engine's stream wrote the date and time into the GDS library header,
so a rebuild gave other checksums. ``scripts/merge_gds.py`` now writes no
time stamps, as ``scripts/merge_block_gds.py`` already did; two streams of
the same engine DEF gave the same SHA-256.

The metal-only change
---------------------

``make eco-metal`` found, by simulating both netlists of
``u_reg_bridge.core_rdata[3]``'s next state on 4,096 vectors, that a NOR2 of
two existing nets (``_09412_`` and ``_09433_``, both 0 exactly when a read of
``0x0001`` is taken) and a NAND2 of the two error bits' QN make up the
change, and took ``spare_g29_nand2_0``, ``spare_g29_nor2_0`` and
``spare_g29_ao22``, whose AO22 stands 16.3 um from the register. The router routed the nine
changed nets (three new, the register's old D and the group's tie net routed
again, and four branches) on M2 and M3 in the held layout; the four markers
on changed nets were each a branch touching the net that it joins, and
everything before the NETS section of the spliced DEF was byte for byte the
ECO'd tile's. The new wires cross five DRC windows: (21, 6), (22, 6),
(22, 7), (23, 6) and (23, 7), columns of 10 um and rows of 9.783 um from
the die's origin.

Sign-off
--------

A first sign-off of the rebuilt tile failed on its record check alone,
because the spares moved two figures past 2% of ``runs/signoff.csv``::

    fail cell_area_um2 4471.6, recorded as 4380.1 (within 87.6)
    fail wire_length_um 3.8872e+05, recorded as 3.994e+05 (within 7.99e+03)

A ``--record`` run of all five configurations then passed every other check
and renewed the file. The release run of ``runs/2026-12-26-release-1.1.rst``
rebuilt the same layouts from a clean checkout, byte for byte (every DEF and
GDS has the record build's SHA-256), and its figures are these:

=============================== ===================== =====================
figure                          release 1.0           release 1.1
=============================== ===================== =====================
engine setup, hold              +30.7 ps, +10.2 ps    +24.7 ps, +9.2 ps
engine static drop, power       0.689%, 18.85 mW      0.666%, 18.88 mW
engine cells, placed            21,448                21,138 and 180 spares
ECO'd engine setup, hold        +30.8 ps, +11.3 ps    +30.7 ps, +9.2 ps
ECO'd engine cells, placed      21,715                21,363 and 180 spares
tile setup, hold                +31.1 ps, +5.2 ps     +27.7 ps, +7.5 ps
tile static drop, power         1.502%, 102.36 mW     1.505%, 102.55 mW
ECO'd tile drop, power          1.517%, 103.10 mW     1.518%, 103.24 mW
tile cells, placed              28,096                27,982 and 661 spares
tile's own cells at synthesis   22,285                22,168
largest fanout, both levels     47, 47                47, 47
scan links, hold, engine        +10.2 ps              +9.2 ps
scan links, hold, tile and flat +5.4 ps               +7.4 ps
flat timing, func, setup, hold  +29.15 ps, +5.18 ps   +12.3 ps, +7.4 ps
=============================== ===================== =====================

Engine cells at synthesis stayed 18,725. The tile's own synthesis reads the
engine's slow view, which the rebuilt engine changed, so its count moved by
117 cells. The flat setup margin fell to +12.3 ps, on the key stream's input
registers (``key_data[21]`` into ``u_key_port.pin_data[21]``), where the
tile's own sign-off, which times the engines by their views, reads +27.7 ps.

DRC judged no marker. Markers in rules that stock blocks also break are not
judged; one such rule is new, V1.S.4, with 7 markers in the engine (four of
them beside a spare flop) and 30 in the tile.

What was not run
----------------

* The spare cells are not exercised by any bench; their checks are those of
  the floorplan checks and the scan chain check.
* A second seeded DRC draw of the metal change (seed 2) was stopped before
  its end to leave the cores to the release run, and is not counted.
