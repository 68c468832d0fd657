Tile clock tree, routing and sign-off, 2026-12-25
=================================================

The tile was taken from its placed database through the clock trees, repair
at both corners, global and detailed routing, fill, the final database and
the GDS, and then through the whole sign-off. The stages are
``flow/tile/cts.tcl``, ``route.tcl`` and ``finish.tcl`` (``make cts-tile
route-tile gds-tile``, then ``make signoff-tile``). The RTL was the working
tree of the evening of 2026-12-25 (22,345 cells at synthesis, 6,077 of them
registers). The four engines are the routed engine of
``runs/2026-12-25-engine-route.rst``, read as its routed abstract and timing
views and placed in the GDS as its own GDS, whose sign-off passed on the same
GDS and RTL. The flow's figures are at the slow corner (SS, max RC) for setup
and the fast corner (FF, min RC) for hold, against the flow's constraints with
``scan_en`` free. Paths through the RAMs rest on typical-only views.

Floorplan as routed
-------------------

The committed floorplan places and routes globally, but the detailed router
refuses it::

    [ERROR DRT-0073] No access point for u_engine0/busy (bru_engine). 1080 pins have none
      ... 1080 pins of blocks lie on no track of their layer

The engines' M4 pins sit on M4 tracks only where an engine's lower edge is a
whole number of M4 pitches (48 nm) up, and the floorplan places the engine
rows on the row grid alone (0.27 and 117.99 um). Two more faults showed once
the engines were moved onto the tracks: RAMs that stand back to back are 10 nm
apart after the site snap (Metal Spacing markers on M1 to M4 between their
outlines), and the ciphertext and result pins in the engine channels lie under
the M6 straps, because the pins are placed before the grid (shorts with VDD
and VSS on M6 at x = 0 and 450 um). The run below was made with three
changes to the floorplan, which ``flow/tile/floorplan.tcl`` now has; ``make
gds-tile`` rebuilds the signed-off DEF and GDS with the same checksums:

=============================== ============================================
change                          effect
=============================== ============================================
engine rows snapped to the M4   south row at 0.288 um, north row at
pitch after the row snap        117.984 um, channels 10.776 um
four sites between RAM backs    key RAM pin channels 34.344 um, accumulator
                                channels 36.774 um
grid built before the pins      no pin under a strap
=============================== ============================================

Results
-------

Cells leave out blocks, taps and fillers. Utilization is cells, RAMs and
engines over the core.

============================ ====== ========= ===== ============= ================ =====
stage                        cells  area um2  util  setup SS ps   hold FF ps       hold
                                                    WNS / TNS     WNS / TNS        cells
============================ ====== ========= ===== ============= ================ =====
placement, ideal clocks      26,096 4,167.6         +58.8 / 0     -4.2 / -42.7
clock trees, repaired        27,361 4,322.8   67.8% +8.7 / 0      +5.2 / 0         991
global route, before repair  27,361 4,322.8   67.8% +13.6 / 0     -68.1 / -4,703.5
global route, repaired       29,493 4,507.8   67.9% +13.6 / 0     +5.8 / 0         2,077
detailed route, extracted    29,493 4,507.8   67.9% +30.2 / 0     +4.7 / 0
sign-off                     29,493 4,507.8   68.1% +31.5         +2.1
flat, engines' netlists                             +24.3         +2.1
============================ ====== ========= ===== ============= ================ =====

The flat row is ``make flat-timing`` on sign-off's netlists and parasitics of
both levels, mode ``func``. Its worst hold is the tile's own (below), and
every path through an engine port has at least 33.8 ps of hold at FF and
273 ps of setup at SS.

Clock trees
-----------

The engines' and RAMs' clock pins are taken off ``clk`` before the tree is
built, so that the tree builder makes one tree for the registers. The engines
then get a trunk of their own from the clock port: a ``BUFx16f`` at the port,
a ``BUFx16f`` at the tile centre for each column of engines, and a
``BUFx12f`` beside each column, which drives the two clock pins there. Each
pin is aimed ahead of the registers of its port on the top (``u_engine_port``)
by the engine's insertion delay, which the stage reads from the engine's
routed views: the registers' mean at an ideal edge (197.1 ps SS, 109.0 ps
FF), plus what the view's latest clock tree path gains at the edge that the
trunk brings. The trunk is held with ``set_dont_touch``, and a delay buffer
at its root is added only while it brings the pins nearer their aim.

With RVT buffers the trunk's 250 um of wire brought the pins 32 to 37 ps
after their aim at both corners, so the trunk takes LVT. Its delay is mostly
wire, which scales less between the corners than the trees' cells do, so no
choice of cells meets the aim at both:

============ ======== ============= ============= ==========
corner       engine   engine pin    registers     their port
                      ps            inside, ps    registers
============ ======== ============= ============= ==========
SS           0 / 1    133.4 / 133.6 344.2 / 344.4 +0.6 / 0.0
SS           2 / 3    131.8 / 131.8 341.9 / 341.9 +2.6 / +1.0
FF           0 / 1    86.8 / 87.0   204.7 / 204.9 +15.6 / +14.7
FF           2 / 3    85.7 / 85.7   203.2 / 203.2 +14.9 / +13.8
============ ======== ============= ============= ==========

The last column is the engine's registers, as its views give them, less the
mean of the 259 registers of its port. Flat timing of the engines' own
netlists read -0.5 to +1.6 ps at SS and +11.6 to +13.4 ps at FF.

================================ =========================================
figure                           value
================================ =========================================
clock buffers                    567: 538 in the trees, 5 in the trunk,
                                 24 at the RAMs
``clk`` at the registers         343.2 ps SS (334.3 to 403.8), 190.3 ps FF
                                 (182.4 to 244.7), extracted
``clk_reg`` at the registers     80.0 ps SS (79.1 to 80.5), 42.7 ps FF
RAM clock pins at the tree       25 to 63 ps ahead of the registers' mean
                                 at FF, estimated
sign-off clock skew              71.0 ps; port registers within 6.9 ps of
                                 the mean (limit 45.5 ps)
sign-off clock pin slew at TT    31.1 ps
================================ =========================================

The RAMs hang on the register tree as in the engine: a ``BUFx12f`` at the
clock pin, fed by a ``BUFx6f`` tap that climbs from the nearest leaf's feed
until the RAM is clocked 25 ps ahead of the registers' mean at FF. The tree
builder gave ``clk_reg`` a tree of its own, so no buffer at its port was
needed. The late tail of ``clk`` is the key port's lanes: each lane's clock
gate feeds registers in both key RAM channels, 80 um apart, and its branch
to the far channel comes late.

Routing
-------

At global route the repair of the engine's flow first buffered 5,504 nets
into and over the blocks against crosstalk, which no limit asks for. That
took setup from +20.7 to -138.0 ps before setup repair won it back, and the
resizing that followed moved clock buffers, whose rerouted inputs put 55 ps
of skew into the key port's scan links. The stages now turn that buffering
off (``PNR_CROSSTALK_OFF`` in ``tools/tools.mk``) and hold the clock network
during repair. On the same database of the committed floorplan at global
route:

====================================== ============= ========= =========
repair on the global routes            cells added   setup SS  hold FF
                                       setup + hold  ps        ps
====================================== ============= ========= =========
as in the engine's flow                6,854 + 2,143 +10.6     -11.1
crosstalk buffering off                288 + 801     +20.7     +1.4
and the clock network held (kept)      288 + 2,254   +20.2     +5.4
====================================== ============= ========= =========

On the routed floorplan the global route before repair read -68.1 ps of hold
at FF, again at the key port's scan links: the branch from a lane's clock
gate to the far channel read 105 ps there against 33 ps estimated after the
tree. Repair cured it with 2,077 hold buffers. Global routing keeps a quarter
of each layer's tracks in hand; against that reduced capacity 79 gcell edges
were over after the first route and 73 after repair, and each still had
free tracks::

    [INFO GRT-9010] 73 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.

The detailed route on M2 to M7 closed with no violations in 8.7 s, with the
V4 keep-out over the RAMs' pin columns taken over from the engine::

    Total wire length = 396856 um.
    Total wire length on LAYER M7 = 23220 um.
    Total number of vias = 297245.
    route.tcl: 0 router violations left

The worst setup after routing is the key input, from ``key_data[13]`` to
``u_key_port.pin_data[13]`` (+31.5 ps at sign-off). The worst hold is a scan
link between two key port lanes, from
``u_key_port.g_row[0].g_lane[2].lane_q[35]`` to ``g_lane[0].lane_q[37]/SI``
(+4.7 ps in the flow, +2.1 ps at sign-off).

GDS
---

``scripts/merge_gds.py`` streams the final DEF with the kit's cells and
leaves the engines and RAMs empty, and ``scripts/merge_block_gds.py`` then
reads the engine's own GDS into its cell. The engine's copies of the kit's
cells and vias are dropped where the top has them, after a check that each
is drawn exactly alike; a block GDS with one changed inverter stops it. The
engine's abstract must reach the DEF reader by its full path: given
relatively, it is looked up beside the DEF, and the reader made a dummy
macro of size 0 that put the mirrored engines 106.6 um below the die.

Sign-off
--------

The whole run took 40 minutes with ``-j 4``, on the routed layout above
(``-D tile_build`` pointing at that build)::

    FAIL  power        3 of 4 items passed, 481 s
            fail period/clk_reg: the workload test=workload runs clk_reg at 1.37 ns, and the mode func signs it off at 5 ns
    ERROR ir           0 of 1 items passed, 481 s
    FAIL  gatesim      0 of 16 items passed, 837 s
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: bru_engine.sv:493: Assertion failed
              in bru_tile_tb.dut.u_u_engine0: bru_engine: pair read enables 0010
    FAIL  mutants      2 of 3 items passed, 1999 s
            fail pending/*: nothing fails under the pending row bru_tile:mutants: remove the row
    PASS  drc          3 of 3 items passed, 2382 s
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bru_tile (not signed off): 25 passed; failed: mutants, gatesim, power, ir, record

Every layout check passed: placement, macros, grid, routing, lvs, drc,
parasitics, slack, clocks, electrical, corners and levels. The failures lie
outside the layout:

* gatesim: the tile's gate simulation runs each engine as its RTL, whose
  bank enable assertions (``bru_engine.sv`` lines 493 and 495) check from the
  first edge on which the engine's own reset register reads 0. From a random
  start state that is before any reset has arrived.
* power and ir: the bench's workload runs ``clk_reg`` at 1.37 ns, and the
  sign-off wants the period of mode ``func``, 5 ns, passed through
  ``power.workload``. With no power, no drop was computed. The total read
  103 mW at TT.
* mutants: the row was stale and has since been removed; the score was 26 of
  30 caught.
* record: ``runs/signoff.csv`` has no row for the tile, as no whole run has
  been made with ``--record``.

The open items are in ``signoff/pending``.

Not checked or weak
-------------------

* The worst hold, +2.1 ps at sign-off, is the key port's scan links behind
  the late lane branches; a tree that gives each channel its own clock gate
  would remove the tail.
* At FF the engines' registers stand 12 to 16 ps after those of their ports.
  Paths through the engine ports keep over 33 ps of hold in flat timing.
* The drc check ran the deck on 207 of the die's 1,035 windows.
* The static drop and the tile's power were not judged.
* The tile holds the engine of ``runs/2026-12-25-engine-route.rst``, not the
  engine after the multiplier ECO.

Second sign-off
---------------

The engine's bank and schedule assertions moved out of its RTL into
checkers that the project's own benches bind, and the power workload now
runs ``clk_reg`` at 5 ns (``+reg_ns=5.0``). The committed flow, with the
floorplan's three changes, rebuilt the signed-off layout byte for byte
(same DEF and GDS checksums). The whole sign-off was run again on it::

    FAIL  power        4 of 5 items passed, 466 s
            fail pending/period/clk_reg: nothing fails under the pending row bru_tile:power:period/clk_reg: remove the row
    FAIL  ir           2 of 3 items passed, 811 s
            fail pending/*: nothing fails under the pending row bru_tile:ir: remove the row
    OPEN  gatesim      0 of 16 items passed, 994 s
            fail synth/test=workload: fails from ones: %Error: bru_twiddle.sv:146: Assertion failed
              in bru_tile_tb.dut.u_u_engine0.u_twiddle.g_table[1]: bru_twiddle: table 1 written and read in one cycle
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bru_tile (not signed off): 26 passed; failed: power, ir; open: gatesim, record

Power and ir failed only on the pending rows of the first run, which are
removed now; every other item of both passed (drop/VDD 1.51% at
``u_engine2``, drop/VSS 1.24% at ``u_engine1``). The pending rows now hold
the two checks that the run left open, and every other check passed.

========================= ==================== ====================
figure                    first run            second run
========================= ==================== ====================
setup slack, SS           +31.5 ps             +31.5 ps
hold slack, FF            +2.1 ps              +2.1 ps
power at TT               not judged           102.9 mW
static drop               not judged           1.51% (limit 1.75%)
gatesim                   fails, every start   fails from all ones only
========================= ==================== ====================

The random starts now pass. The all-ones start still stops on the one
assertion left in the engine's RTL, which checks before any reset has
arrived; it goes the way of the others next.
