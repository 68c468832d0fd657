Integration notes
=================

These notes tell you what the accelerator around a Quillback-BRU tile must
provide. The ports and registers are in the interface document
(*Quillback-BRU interface*) and the function in the specification
(*Quillback-BRU specification*).

Placement
---------

All 64 tiles are the same layout. The outline is a whole number of 45 um bump
pitches each way, so every tile sees the same bumps. The key stream enters
on the north edge, ciphertexts on the west edge and results leave on the
east edge, so tiles can be abutted in rows with the key-switch neighbour to
the west. The register port, scan, clocks and resets are on the south edge.

Power comes from the bump array: VDD and VSS bumps each on a 45 um pitch,
offset by half a pitch, with 16 um pads on M9. M8 and M9 inside the tile
carry power only, and signals use M1 to M7.

Clocks
------

``clk`` is 1.1 GHz, one eighth of the 8.8 Gb/s HBM3E pin rate. ``clk_reg``
is 200 MHz and asynchronous to it. In shift mode both run at 200 MHz.

Resets
------

``rst_n`` is the reset of the accelerator's core-clock slice. The memory
fabric that sends the key stream, the key-switch neighbour that sends
ciphertexts and the partner that takes results must be reset with it and
leave reset with it. Their own synchronizers may release up to a few cycles
apart from the tile's, because the tile waits 16 cycles before it returns
its first credit. The fabric must count every credit from its own release
on, and must restart its key stream at step 0 of the next ciphertext after
each ``rst_n``.

Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``rst_reg_n`` for at
least 4 ``clk_reg`` cycles, with both clocks running.

Configuration
-------------

You configure a tile after ``rst_n`` as follows:

1. Write ``q_high`` and ``n_steps``.
2. Write both twiddle tables, each word's lanes 0, 1, 2 and then 3.
3. Set ``enable``.

The tile then takes ciphertexts. To change the modulus, the twiddles or
``n``, you reset the slice and configure again, because ``enable`` is
cleared only by ``rst_n`` and the key buffer holds the next step's keys for
the old configuration.

Scan
----

You enter and leave shift mode only while ``rst_n`` and ``rst_reg_n`` are
both asserted. The tile has 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. The chains invert, because the kit's scan flip-flops have
only an inverted output.
