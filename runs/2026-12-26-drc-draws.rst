Further DRC draws on the final layouts, 2026-12-26
==================================================

The sign-off command's drc check runs the kit's deck on a sample of the
die's 10 um windows, a fifth of them or 36, whichever is more: 36 of the
engine's 132 windows and 207 of the tile's 1,035. ``--seed`` draws another
sample. To check more of each die, the four final layouts of
``runs/2026-12-26-rebuild.rst`` (built at ``5db0197``, unchanged since)
were given further draws, each run on its own with its own output folder::

    signoff run signoff/NAME.toml --only drc --seed S -j J --out build/signoff/NAME.drc_seedS

with ``J`` 4 for a tile and 1 or 2 for an engine, several runs side by side
on 15 cores (07:06 to 08:29 UTC). The sign-off command was 1.6d.

Results
-------

Every draw passed, with 0 judged violations. The markers in the rules that
the kit's stock blocks also break are counted by the check and not judged;
their count is given as it printed it.

============== ====== ============================== ======= =================
layout         seed   result                         seconds stock markers
============== ====== ============================== ======= =================
bru_tile       4      ``PASS drc 3 of 3 items``      1,742   254,919 (14 rules)
bru_tile       5      ``PASS drc 3 of 3 items``      1,688   251,722 (15 rules)
bru_tile       6      ``PASS drc 3 of 3 items``      1,559   254,748 (14 rules)
bru_tile       7      ``PASS drc 3 of 3 items``      1,518   252,122 (15 rules)
bru_tile       8      ``PASS drc 3 of 3 items``      1,583   257,158 (14 rules)
bru_tile       9      ``PASS drc 3 of 3 items``      1,561   255,593 (15 rules)
bru_tile_eco   3      ``PASS drc 3 of 3 items``      1,654   256,162 (15 rules)
bru_tile_eco   4      ``PASS drc 3 of 3 items``      1,563   254,935 (14 rules)
bru_engine     2      ``PASS drc 3 of 3 items``        576    13,463 (12 rules)
bru_engine     3      ``PASS drc 3 of 3 items``        621    14,822 (12 rules)
bru_engine     4      ``PASS drc 3 of 3 items``      1,083    14,071 (12 rules)
bru_engine_eco 2      ``PASS drc 3 of 3 items``        636    13,642 (12 rules)
bru_engine_eco 3      ``PASS drc 3 of 3 items``        641    14,893 (12 rules)
bru_engine_eco 4      ``PASS drc 3 of 3 items``      1,071    14,316 (12 rules)
============== ====== ============================== ======= =================

An excerpt of one tile draw::

    signoff 1.6d: bru_tile (block, asap7); logs in /var/cache/bru_build/signoff/bru_tile.drc_seed4
    PASS  drc          3 of 3 items passed, 1742 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
            note: 254919 markers lie in 14 rules that stock blocks break too, and are not judged

and of one engine draw::

    PASS  drc          3 of 3 items passed, 636 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
            note: the deck ran on 36 of the die's 132 windows; --seed draws others
            note: 13642 markers lie in 12 rules that stock blocks break too, and are not judged

All draws so far
----------------

With the draws of the full sign-off runs (the default seed) and those of
``runs/2026-12-26-signoff.rst`` and ``runs/2026-12-26-rebuild.rst``, these
draws have passed:

============== ======================== =================
layout         seeds                    draws
============== ======================== =================
bru_tile       default, 3 to 9          8 of 207 windows
bru_tile_eco   default, 2 to 4          4 of 207 windows
bru_engine     default, 2 to 4          4 of 36 windows
bru_engine_eco default, 2 to 4          4 of 36 windows
============== ======================== =================

The tile and the ECO'd tile differ only inside the engines' GDS, so their
draws fall on the same die. The windows of one draw were not compared
with another's, and draws may repeat windows: how much of each die the
draws cover together was not counted, and no run covered every window.
The RAMs stay black boxes in every draw.

The frozen check once more
--------------------------

Before these draws, ``signoff run signoff/bru_tile_eco.toml --only frozen
--out build/signoff/bru_tile_eco.frozen_retry`` was run on the same
layouts (signoff 1.6d). It gave the answer of every earlier try::

    OPEN  frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The two DEFs are still the same file byte for byte (SHA-256
``d1f9d132...50aa`` both), so the ``tool:`` row in ``signoff/pending``
stays, and ``make eco-tile``'s comparison of the two stands in.
