Integration notes
=================

These notes are for the SoC team that places ``nae_top``. The ports are in the
Cabochon-NAE interface note and the behaviour in the Cabochon-NAE plan.

Projection stage
----------------

- The three inputs have independent handshakes and must stay independent on the source
  side. The engine takes keys and values up to six band rows ahead of queries at the top
  of each band and about three rows ahead in steady state. A source that joins the three
  streams deadlocks at the first band row.
- That lead needs about 30 KB of query buffer in the projection stage: six band rows of
  160 queries of 32 bytes.
- Each frame opens with one configuration packet on the query stream, and its first key
  and value beats carry ``tuser``. Both marks are needed for realignment after a reset or
  an abort.
- The engine never trusts ``tlast`` for position. A wrong ``tlast`` only sets
  ``status_error``.

Result consumer
---------------

- Results come in raster order within each band row of 160 pixels, band after band, with
  ``result_tlast`` on the last pixel of a band row and ``result_tuser`` on the first pixel
  of a frame. The consumer restores frame order if it needs it.
- Back-pressure on the result port stalls the engine after the stripes' two result rows
  are full, and then the inputs.

Resets
------

- ``rst_n`` must be low for at least 8 cycles of a running ``clk``, and ``pix_rst_n`` for
  at least 4 cycles of a running ``pix_clk``. The two are independent.
- The inputs refuse transfers within three ``clk`` edges of ``rst_n`` falling and for 9
  cycles after the synchronized reset ends.
- ``status_error`` is cleared only by a core reset.

Test
----

- Before raising ``test_mode``, give at least two ``scan_clk`` pulses with ``test_mode``
  at 0 and then stop ``scan_clk``. This puts the shift clock generator in its start state.
- In test mode, start and stop ``scan_clk`` only after whole multiples of four pulses, and
  change ``scan_en`` only while it is stopped. ``scan_clk`` runs at 1 GHz, four times the
  shift rate.
- ``scan_in`` and ``scan_out`` bits of each stripe's chains are timed against that
  stripe's group clock, which rises ``g`` reference periods after group 0's.
- To run the memory test, hold ``mbist_start`` high as ``rst_n`` rises, wait for
  ``mbist_done``, read ``mbist_fail``, and reset the core again before traffic.

Hand-off views
--------------

``make handoff`` writes the GDS of the top, the partition's LEF abstract and timing
models for each corner, the netlists, the SPEF of each level and the constraints of the
three modes into ``build/handoff``. Until the design is signed off these views come from
the best routed database and are marked as such in the README.
