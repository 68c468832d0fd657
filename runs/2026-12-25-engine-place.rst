Engine placement, 2026-12-25
============================

The transform engine was taken from its full RTL through synthesis,
floorplan, pins, power grid, scan swap, global placement, scan stitch, repair
and detailed placement with ``make ci``, which also proves the placed netlist
equal to the RTL and runs the sign-off's early checks. The RTL was the
working tree of the evening of 2026-12-25, with the Booth-row multipliers
(``bru_booth_recode``, ``bru_booth_rows``, ``bru_csa_tree``). Every timing
figure is at the slow corner (SS, 0.909 ns, 27 ps setup uncertainty, 5%
derates on cells and nets, 10% on the RAMs) against the flow's constraints
with ``scan_en`` free, with ideal clocks and placement wire estimates. The
RAMs have typical views only, so every figure that rests on them is an
estimate.

Results
-------

================================= ==========================================
figure                            value
================================= ==========================================
synthesized cells                 18,720 (3,088 registers)
synthesized cell area             2,712.0 um2 (LEF), RAMs 3,932.5 um2
die                               117.342 x 106.920 um
core                              116.262 x 105.840 um, 392 rows
starting utilization              54.0%
placed cells                      20,019 (taps aside), 6,763 LVT and 13,256 RVT, no SLVT
placed cell area                  3,060.7 um2
utilization after placement       56.8%
setup WNS / TNS, SS               +43.2 ps / 0 ps
hold WNS / TNS, FF, before tree   -5.4 ps / -48.0 ps
global placement overflow         0.0996
scan chains                       4 of 772 flops each
``scan_en`` tree                  181 buffers, 8 levels, 3,123 pins
clock gates                       35 ICGx1, all kept
equivalence with the RTL          equivalent, in seconds
``signoff --early``               SIGNOFF PARTIAL, no check failed
``make ci``                       1 minute from a clean build folder
================================= ==========================================

The core width follows from the areas: (2,712.0 + 3,932.5) um2 / 0.54 /
105.84 um = 116.26 um, rounded up to whole sites. The height is the largest
even number of rows that fits a die of 107 um, half the tile's 225 um less
its 11 um channel. The engine came out 20% smaller than the estimate of
3,400 um2, so the die is 117 um deep rather than 126 um.

Repair started from two endpoints 0.9 ps short of the repair's own margin
and ended with the worst paths inside the multipliers::

    Startpoint: u_even.multiplier_a[27]$_DFF_P_
    Endpoint: u_even.u_mul.high_sum[18]$_DFF_P_
       34   22.0  147.5   98.6  238.8 ^ _27447_/Y (AO33x2_ASAP7_75t_L)
                                  43.2   slack (MET)

That path passes eight cells, four of them full adders. One Booth select
drives 34 pins and costs 99 ps of it.

The layout picture ``doc/images/bru_engine_placed.png`` is drawn by ``make
picture-engine`` from this run's placed DEF.

What decided
------------

The database refuses to swap a plain flop's master for its scan twin in
place (``ODB-0045 Failed(termSize)``), because the scan flop has two more
pins. ``scan_swap.tcl`` therefore makes the twin, moves D, CLK and QN over,
joins SE to ``scan_en``, removes the flop and gives the twin its name, so that
register names still match the RTL.

The first trace of the stitched chains stopped in two chains: repair had
moved a scan input behind an inverter copy (``CKINVDCx16``) of a functional
net. The chains were whole; the check only followed ``BUF``, ``HB`` and
``INV`` cells. It now follows ``CKINV`` cells as well.

The first equivalence runs gave no proof. Without a reset the checker found
no relation between the registers after 7 minutes; with ``rst_n`` held for
four cycles it had no answer after 21 minutes and was stopped. The reference
holds x values where the RTL leaves a signal unset on some paths, and the
checker was asked to make the netlist agree with every value of them. Taken
as either value instead, as the sign-off's RTL comparison takes them, the
placed netlist was proved equal in 5 seconds. ``tools/README.rst`` gives the
job's settings.

====================================== ============= ===========================
equivalence run                        verdict       time
====================================== ============= ===========================
x must match every value, no reset     no proof      7 min
x must match every value, reset        no answer     stopped after 21 min
x taken as either value, reset         equivalent    5 s
====================================== ============= ===========================

The first early sign-off failed its ``sdc`` check on every port: the engine
had no ``[[timing.port]]`` entries and the clock port had no driver.
``signoff/bru_engine.toml`` now states the project's engine budgets (300 ps
outside on every functional port, 2.5 ns on the scan ports in shift), and the
constraints give ``clk`` the same BUFx4 driver as the other inputs.

The tile's constraints were read against the tile synthesized with the
engine's slow view. A timing session showed the scan ports, which had false
paths in mission mode, and the synchronizers' first stages as unconstrained,
and the tile's first early run failed on the scan ports, which the tile's
limits hold to 2.5 ns in mission mode as well. The mission-mode constraints
now give the scan ports the shift budget with no setup check (``scan_en`` is
0), and the resets start on their own clocks at no delay under their
``set_max_delay``. The tile's early run is then SIGNOFF PARTIAL with no
failure.

Not checked yet
---------------

* Hold: the fast corner misses by up to 5.4 ps with ideal clocks. Hold is
  repaired after the clock tree, which is the next stage.
* No clock tree, routing, extraction, drop analysis or DRC was run. The views
  in ``build/bru_engine/views`` come from this placed database, so their
  clock latency is zero until the tree is built.
* The power grid passes ``check_power_grid`` on both nets; 109 M4 to M5 vias
  at the RAM edges could not be made (``PDN-0110``), where an M5 strap lies
  half over a RAM.
* The kit's fast RVT library lacks some XOR and XNOR arcs that the slow one
  has (``STA-1122``); the timer passes those arcs by at the fast corner.
