1.2 GHz tile flat timing, 2026-12-28
====================================

What was run on the 1.2 GHz tile after its record run at commit
``1602731`` (DEF sha256 ``d180bb68``), whose flat timing check failed.
Every layout below was built with 4 threads in a copy of that run's build
folder, from the floorplan, with the flow of commit ``ba5eeba`` and the
settings named in each row; sign-off ran with ``--record`` in its own
checkout, and ``make flat-timing-1200`` after it.

The miss
--------

``make flat-timing-1200`` on the record run's layout read key input setup at
SS of -7.8 ps on ``key_data[35]``, where sign-off read +10.8 ps. The data
paths are the same in both: the two differ only in the register that the
budgets count from. Sign-off, one corner to a session, took a tile register
(``u_key_buffer.g_ram[2].capture[63]``, 356.4 ps late at SS); the flat check
takes one register for both corners, nearest the mean over the tile's and the
engines' registers, which the engines' outnumber by almost three to one, and
its clock path read 374.9 ps. The layout flow's own report of the clock tree
after routing gave the reason:

::

    ss: clk at the registers: mean 327.0 ps, 318.3 to 339.9 ps over 5988 registers
    ss: u_engine0/clk 130.0 ps, its registers 357.3 ps, the 259 registers of its port 327.2 ps (+30.1)
    ff: u_engine0/clk 85.8 ps, its registers 214.2 ps, the 259 registers of its port 182.4 ps (+31.8)

The engines' registers stood 30 ps after the tile's at SS and 32 ps at FF.
The engines' trunk already brings their clock pins as early as it can (no
delay buffer; 126 to 132 ps at SS after routing in the runs below), so only
a later register tree could level the two.

Trials
------

=============================================== ============= ============== ============== ===================================
trial                                           engines after  flow, after    sign-off       flat timing, func
                                                tile, SS / FF  routing        setup, hold    setup, key setup, key hold
=============================================== ============= ============== ============== ===================================
record run's layout (``d180bb68``)              +30.1, +31.8   not read       +10.8, +5.5    -7.8 (key_data[35]), -7.8, +29.8
A: register tree delayed by one ``BUFx4`` (RVT) -6.9, +12.8    +17.6, +2.0    +11.8, +3.5    -21.0 (key_credit), +19.0, +12.1
to a mean of 376 ps at SS at the tree stage
B: A, with the key credit's register beside     -17.4, +3.8    -8.6, +5.6     not run        not run
its pin
C: the key credit's register beside its pin,    +21.0, +23.4   +15.6, +5.2    +17.2, +5.4    +4.7 (key_data[58]), +4.7, +20.7
no delay (``c83c8542``)
D: C, with the tree delayed by one ``BUFx6f``   +2.5, +12.2    -0.1, +3.6     not run        not run
(LVT) to 372 ps
=============================================== ============= ============== ============== ===================================

Trial A levelled the trees, and the flat key input setup rose to +19.0 ps,
but the flat check then failed ``key_credit`` at -21.0 ps. That output's
register stood at (220.0, 137.7) um, 127 um of wire from its pin at the top
edge, behind two inverters and two rebuffer cells (97 ps at SS after the
register's 75 ps), and the flat check took an engine register as its
reference, 325.3 ps early at SS. Sign-off read the same output at +43.8 ps
against a tile register. The specification places the key port's registers
beside their pins, so the placement step now moves the register of each
output port that a build names beside the pin, after the timing driven
placement and before the cells are legalized
(``flow/tile/registers_beside_pins.tcl``); the grade names ``key_credit``.

Moving one register changed the placement, and with it the tree: the same
delay buffer left the tile's registers 17 ps after the engines' (B) and the
flow read setup -8.6 ps. Without a delay (C) the tile's registers stood 21 ps
ahead of the engines' rather than 30, and every check passed. A lighter LVT
delay buffer (D) levelled the trees at SS but the flow read -0.1 ps of setup
on ``key_valid``, so it was not taken further. C is the commit's layout: the
grade sets ``registers_beside_pins`` and no tree delay.

Trial C
-------

Sign-off (record run, ``--record``)::

    SIGNOFF PASS bru_tile_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

setup +17.2 ps at SS, hold +5.4 ps at FF, cell area 4741.8 um2, wire length
406,995 um, 113.97 mW, static drop 1.675% on VDD and 1.380% on VSS. Its rows
in ``runs/signoff.csv`` were renewed.

``make flat-timing-1200``: func setup +4.7 ps at SS (``key_data[58]``), hold
+5.4 ps at FF, key inputs +4.7 ps setup and +20.7 ps hold; shift setup
+561.5 ps, hold +5.4 ps; both modes PASS. The flat key input setup stands
12.5 ps below sign-off's, because the engines' registers, which set the flat
check's reference, still stand 21 ps after the tile's at SS.

``make scan-links-1200 port-registers-1200 check-floorplan-tile-1200``:
scan links passed at the engine, tile and flat levels; the key inputs'
registers stand 0.4 to 8.0 ps after the tile's mean at SS and -3.4 to +1.7
ps at FF, 321 buffers on their inputs, worst setup 15.1 ps and hold 6.7 ps;
the key credit's register 4.2 ps after the mean at SS, setup 62.3 ps (43.8
ps before the move); the floorplan check failed nothing.

Not run: sign-off of trials B and D, whose flow figures already missed.
The release run (*Release 1.6 run, second pass*) builds trial C's layout
again at the commit that carries it.
