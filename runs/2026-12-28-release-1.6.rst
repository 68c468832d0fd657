Release 1.6 run, 2026-12-28
===========================

The release run took a clean checkout of ``5b8326c`` with an empty build
folder and ran, from 07:12 UTC, four threads for each layout and four jobs
for each sign-off::

    make gds-engine gds-tile eco-engine eco-tile eco-metal
    make lp-src
    make grade-src-1200

and then, side by side from 07:18 UTC::

    make signoff SIGNOFF_RELEASE=--release
    make signoff-1200 SIGNOFF_RELEASE=--release
    make signoff-lp SIGNOFF_RELEASE=--release

It did not end as one pass. What happened, in order:

* 07:54: the scan and area layouts were built ahead of their sign-offs
  (``make gds-tile-scan``, then ``make gds-engine-area gds-tile-area``).
* 08:03: the 1.2 GHz tile's sign-off failed its port buffer item
  (``res_ready`` reached an OR2 with no buffer, after the tree stage's setup
  repair) and was stopped. Commit ``1602731`` adds a last route step that
  buffers such a port, and the 1.2 GHz chain ran again at that commit in a
  second checkout, on a copy of this run's engine, tile, ECO and metal-change
  layouts, from 08:34 UTC (``make signoff-1200 SIGNOFF_RELEASE=--release``).
  A kill meant for the first checkout's chain had also stopped it at 08:03.
* 08:03: ``make signoff-area SIGNOFF_RELEASE=--release`` started. Its tile
  failed hold (below) and it stopped there.
* 08:03 to 08:06: a picture target started with two threads rewrote the
  engine's stage files and the tile's floorplan to tree stages before it
  was stopped. At 08:22 ``make signoff`` was paused while ``make gds-engine
  route-tile`` rebuilt them at four threads. The engine's final DEF kept its
  release 1.1 sum and the tile's routed DEF came out equal to its final DEF
  (``bc4bb04d...``), whose final stage was not run again, so every layout
  signed off is the one that the run built at 07:12 to 07:18.
* 08:22: the balanced-scan tile's sign-off ran by the rules that ``make
  signoff-scan`` runs (``$(SCAN_MAKE) signoff-tile``), once the ECO'd
  engine's sign-off had ended, without waiting for the rest of ``make
  signoff``. It failed its record check and its own checks did not run.
* 09:19: a record run of the balanced-scan tile started (``--record``, its
  own output folder), to renew its rows in ``runs/signoff.csv``.

The metal change's sign-off passed at 09:49 UTC, and with it ``make
signoff``'s sign-offs. When this record was written for the session's
landing, ``make signoff``'s own checks were running, and the low-power
build's own checks, the power splits, the metal change's DRC draw and windows check, the
port registers and the hand-offs had not been run.

Verdicts
--------

::

    SIGNOFF PASS bru_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bru_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_tile_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bru_tile_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bru_tile_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL bru_tile_scan (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bru_engine_area: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL bru_tile_area (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

Figures
-------

======================== =============== =========== ========== ================ ===========
configuration            verdict         setup, SS   hold, FF   drop, VDD, VSS   power
======================== =============== =========== ========== ================ ===========
``bru_engine``           PASS            +24.7 ps    +9.2 ps    0.67%, 0.51%     18.88 mW
``bru_tile``             PASS            +23.0 ps    +2.5 ps    1.50%, 1.24%     102.62 mW
``bru_engine_eco``       PASS            +30.7 ps    +9.2 ps    0.67%, 0.51%     19.05 mW
``bru_tile_eco``         PASS            +23.0 ps    +2.5 ps    1.52%, 1.25%     103.31 mW
``bru_tile_metal_eco``   PASS            +23.0 ps    +2.5 ps    1.52%, 1.25%     103.31 mW
``bru_engine_1200``      PASS            +19.0 ps    +13.8 ps   0.36%, 0.36%     21.02 mW
``bru_tile_1200``        FAIL, record    +10.8 ps    +5.5 ps    1.67%, 1.38%     113.86 mW
``bru_engine_lp``        PASS            +16.2 ps    +9.8 ps    0.67%, 0.36%     17.85 mW
``bru_tile_lp``          FAIL, mutants   +22.2 ps    +4.5 ps    1.42%, 1.17%     97.72 mW
``bru_tile_scan``        FAIL, record    +43.5 ps    +6.6 ps    1.52%, 1.25%     103.22 mW
``bru_engine_area``      PASS            +39.6 ps    +12.3 ps   0.35%, 0.30%     19.50 mW
``bru_tile_area``        FAIL, slack     +35.9 ps    -11.1 ps   1.44%, 1.10%     104.95 mW
======================== =============== =========== ========== ================ ===========

The failures:

* ``bru_tile_area``: hold at FF -11.1 ps on ``key_data[3]``, 55 endpoints,
  all on the key inputs. The flow's view of the extracted routes read
  +7.7 ps, 19 ps more than sign-off (in release 1.5 the same settings read
  5.5 ps apart). A trial with a key input hold trim margin of 24 ps took no
  buffer off and left the flow's view as it was, so the trim is not the
  lever; the padding margin on the extracted routes is.
* ``bru_tile_scan``: record, cell area 4572.6 um2 (recorded 4423.2) and wire
  length 410,820 um (recorded 391,590), more than 2% from release 1.4's
  record run. Every other item passed: setup +43.5 ps, hold +6.6 ps.
* ``bru_tile_1200``: record, cell area 4707.2 um2 (recorded 4815.3). Every
  other item passed: setup +10.8 ps, hold +5.5 ps.
* ``bru_tile_lp``: mutants, 25 of 30 caught, as in releases 1.3 to 1.5.

The engines' DEF and GDS files equal their release records: ``make
check-engine-sums-1.1``, ``-1.3`` and ``-1.5`` in this run's checkout and
``-1.2`` in the second gave "files listed 4, failed 0" and "files listed 2,
failed 0" three times, run by hand at 09:35 UTC.
Tile DEF sums of the run: ``bru_tile`` and ``bru_tile_eco`` ``bc4bb04d``,
``bru_tile_metal_eco`` ``7b649626``, ``bru_tile_1200`` ``d180bb68``,
``bru_tile_lp`` ``7a52c63f``, ``bru_tile_scan`` ``b6bace0e``,
``bru_tile_area`` ``f626af4f``.

Not run
-------

* A release run in one pass at one commit; the record runs that renew the
  balanced-scan and 1.2 GHz tiles' rows (the scan tile's had started).
* The flat timing, scan links and floorplan checks of the balanced-scan and
  area tiles in this run, and those that ``make signoff`` runs after the
  metal change's sign-off.
* The power splits, DRC draws, port registers, pictures and hand-offs.
