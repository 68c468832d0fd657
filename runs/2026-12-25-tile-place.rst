Tile placement, 2026-12-25
==========================

The tile was taken from synthesis through floorplan, pins, power grid, scan
swap, global placement, scan stitch, repair and detailed placement with
``make place-tile``. The engines are hardened blocks, read as the abstract and
the slow and fast timing views that ``make views-engine`` writes from the
engine's placed database, one session a corner, from the engine's flow
constraints without ``set_driving_cell``. Every figure below is at placement,
with ideal clocks and placement wire estimates, and rests on typical-only RAM
models, so it is an estimate.

Interim engine views
--------------------

Before the engine's flow wrote its views, the tile scripts were brought up on
views made the same way by hand: ``write_abstract_lef -bloat_occupied_layers``
and ``write_timing_model`` from the engine's first placed database, one session
a corner, into a folder of the tile's build, removed since. Those runs are the
first row of the table. Every later row uses the engine's own views.

Floorplan
---------

The final run read an engine of 115.344 x 106.92 um, so the die came out at
450 x 225 um, ten by five bump pitches:

================================= ================
figure                            value
================================= ================
die                               450 x 225 um
spine between the engine columns  219.294 um
channel between the engines       10.80 um a side
key RAM pin channels              36.558 um
gap between engine and key RAM    6.48 um, no rows
accumulator RAM pin channels      37.962 um
register strip under the RAMs     19.44 um
cells at the floorplan            3,801.6 um2
blocks                            63,311.3 um2
utilization of the core           66.4%
utilization of the spine rows     10.1%
================================= ================

The engine's port group reaches 42.5 um up its east edge, past the lower edge
of the key RAM row (140.4 um), and the spine is 13 um short of holding the
planned 30 um pin channels and tap-width rows beside the engines. The
floorplan therefore left a 6.48 um gap between each engine and its outer key
RAM for the port wires, under a soft blockage and without rows, and the pin
channels took the rest. The accumulator row dropped to 19.44 um, so that its
top and halo clear the south engines' pins.

Power grid
----------

The first grid had M5, M6 and M7 straps at 5.4, 10.8 and 10.8 um. The flow's
own drop analysis (``analyze_power_grid`` at the slow corner, M8 and M9 given
8.4e-3 and 8.9e-3 per um, feed points on the M9 straps under the bumps) read
1.76% on VDD and 1.91% on VSS for the tile's cells alone, over the 1.75%
that the tile may spend. The drop sat in the rails of the dense spine centre,
so the M5 and M6 straps were doubled and the M7 straps halved in pitch:

======================================= ============ ============
load                                    VDD drop     VSS drop
======================================= ============ ============
cells only, first grid                  1.76%        1.91%
cells only, final grid                  0.80%        0.90%
cells, RAMs, 31 mW in each engine       0.88%        0.91%
cells, RAMs, 60 mW in each engine       1.70%        1.67%
======================================= ============ ============

The engine powers are assumptions, since the engine has no power run yet. These
are the flow's estimates, not sign-off's ``ir`` check, which needs the bench's
workload.

Results
-------

========================= ============= ============= ============= =============
run                       interim views first grid    final grid    final engine
========================= ============= ============= ============= =============
engine width (um)         111.348       110.916       110.916       115.344
M5, M6, M7 pitch (um)     5.4, 10.8,    5.4, 10.8,    2.16, 4.32,   2.16, 4.32,
                          10.8          10.8          5.4           5.4
setup WNS, slow (ps)      +35.4         +25.4         +27.2         +47.8
setup TNS, slow (ps)      0             0             0             0
hold WNS, fast (ps)       -4.9          -4.7          -4.9          -5.0
placed cells              not recorded  31,245        31,245        32,689
cell area (um2)           not recorded  4,695.8       4,695.8       4,844.6
========================= ============= ============= ============= =============

The interim run timed the resets with a local copy of the flow constraints
that gave them an input delay; the committed constraints have done so since.
The final run has 6,095 scan flops in chains of 1,984, 1,984 and 1,985 flops
on ``clk`` (16 to 18) and 142 on ``clk_reg`` (19). Each synchronizer's second
stage follows its first in its chain, and no chain ends on a first stage. The
scan enable has a tree of 331 buffers with at most 38 loads a net. Hold at the
fast corner is left to the repair after the clock tree.

Worst ends at the slow corner, by kind::

    47.8  u_spine_adder.west1_q[*] -> u_spine_adder.sum1[*]            (clk)
    49.4  u_acc.tag_shift_q[*]     -> u_decompose.difference_q[*]     (clk)
    50.4  u_spine_adder.east0_q[*] -> u_spine_adder.sum0[*]            (clk)
    53.6  u_acc.beat[*]            -> u_acc.write_data_q[*]            (clk)
    54.8  u_decompose.second_q     -> u_decompose.digit_data[*]        (clk)
    55.7  u_engine_port3.out_data[*] -> u_spine_adder.east0_q[*]       (clk)
    78.2  res_ready                -> u_res_port.count[3]              (port)

The rotate-and-subtract path from ``u_acc.tag_shift_q[5]`` has 28 cells after
repair and fans the rotation select out to all 256 difference bits. The
``res_ready`` input reaches a counter through logic rather than a register at
its pin.

A global route of the placed database in a separate session, which is not
part of the flow, showed no overflow, 8.2% of the routing used, a tightest
spot of 123% at the pin edge of key RAM 1, and a setup WNS of +34.0 ps with
global-route wire estimates.

Sign-off
--------

``make early-tile`` on the final placed DEF gave SIGNOFF PARTIAL: lock,
placement (taps), constrained, exceptions and sdc passed. A run of
``crossings``, ``structure``, ``macros`` and ``grid`` on the placed DEF, with
a copy of the configuration that points ``files.def`` at it, passed once the
engines' scan inputs had their entry.

Not checked
-----------

Clock tree, routing, DRC, LVS, extracted timing, sign-off's ``ir`` and
``power`` checks and flat timing across the engines were not run, because the
flow ends at placement. The bench plusargs in the design description are
still empty, so nothing of the function group was run at this level.

Picture: ``2026-12-25-tile-place.png``, written by ``make picture-tile`` from
the final placed DEF and scaled to half size.
