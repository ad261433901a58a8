Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had only the
requirements and the plan and who reported only faults that they could show with a case.
The first round covered ordinary operation, limits and mode changes, and budgets. The
second round read the clocking, stream and test parts again. Every finding below held
for the plan as it then stood, and the plan was changed as the table says.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Queries have nowhere to wait. With joined streams, row 6's queries arrive with row 6's
       keys, so a stripe would hold 7 x 20 x 256 = 35,840 query bits before output row 0
       can start, against 24,576 spare macro bits. The shared bus stalls and the first band
       deadlocks.
     - High
     - Independent handshakes. Queries come in raster order without halo, two band rows per
       stripe wait in the key macros' spare words, and keys and values lead by up to six
       band rows. The integration notes give that lead and the upstream buffer.
     - Bench run ``query_holdback`` with a watchdog, and ``workload``
   * - Single-ported macros throttle the bus. Key macro ``h`` is read in steps ``49h`` to
       ``49h+56``, the four windows cover every step, and each pixel needs all eight macros.
       With a few staged words per macro the bus stalls to 223 to 247 cycles per 16 pixels.
     - High
     - A whole key and value pixel is written into all eight macros in one cycle in which
       the schedule stands still, about 2.6 cycles in every 196.
     - ``FIGURE cycles_per_16px`` of ``workload`` against the goal of 205
   * - The value pass starts before the maximum is known. The first value read comes one
       step after the last key read, while the final maximum needs several more cycles, so
       early weights use a partial maximum and ``s - m`` leaves the exponent's range.
     - High
     - The value pattern lags the key pattern by 60 steps, which covers the 49 steps of a
       head and the lane's latency to the final maximum, and the score buffer holds 64.
     - The last frame of bench run ``query_holdback``, compared with the model bit for bit
   * - A new frame's configuration overtakes the old frame. The packet follows the last
       query row of the last band while about 640 output pixels of the old frame are still
       to be computed, which would then use the new scales and height.
     - High
     - Pending configuration in each stripe and in the egress, applied when the new frame's
       first output row starts. A legal packet before the current frame's last query aborts
       it and sets ``status_error``.
     - Bench run ``frames`` (back-to-back frames, and a packet in mid-frame)
   * - Delay cells miss the group spacing away from the slow corner. HB4xp67 is 106, 71
       and 51 ps at SS, TT and FF, so a chain sized to 1.0 ns at SS gives 0.67 and 0.49 ns.
     - High
     - A 1 GHz reference on ``scan_clk`` and a divide-by-four Johnson counter give four
       250 MHz shift clocks one reference period apart at every corner.
     - ``make group-spacing`` at SS, TT and FF on the routed top
   * - Switching the stagger off for capture clocks groups 2 and 3 once too often, since a
       capture pulse still inside the delay line meets a multiplexer that switches when
       ``scan_en`` rises.
     - High
     - No clock is switched at ``scan_en``. Capture uses the staggered clocks and pulses
       the groups in order, and the reference stops after whole multiples of four pulses.
     - ``make scan-sim-<level>``: every chain through shift, capture and shift, with each
       group clocked once in order in capture
   * - M6 and M8 are both horizontal, so a top grid of M8 and M9 alone meets the M6 straps
       of one stripe row and misses the mirrored row.
     - Medium
     - Vertical M7 straps over the stripes, about 10% of M7, land on the stripes' M6 straps.
     - Sign-off grid and ir at the top, and the floorplan check in CI

Minor points taken into the plan:

- A joined input path leaves 83 ps from input to ``tready``, so the ingress uses registered
  skid buffers. The distribution bus uses credits, so no ready signal crosses more than one
  stage.
- Line-buffer slots follow a running row count and are freed after their last read, so
  heights that are not a multiple of eight work (bench run ``limits``).
- At frame edges the clamped windows of neighboring pixels coincide, so read addresses come
  from each lane's clamped window start (bench run ``limits``).
- One reciprocal per head and lane serves its eight channels.
- The result stream is in raster order, which needs a band row of results per stripe in the
  value macros' spare words.
- Legal frames are widths that are multiples of 160 up to 2560 and heights from 7 to 2047.
- The pass-through clears to zero in a pixel reset, and its 774 flops fill two top chains of
  their own (bench run ``passthru``).
- The synchronized reset opens every clock gate, macro read data is forced to a known value
  in test mode, and the memory test runs with ``test_mode`` at 0 and the inputs refusing
  transfers.
- Port budgets are counted from the mean clock arrival at the registers, so the output
  budget needs no early clock. Port registers must stay close to the mean
  (Cabochon-NAE plan, Budgets).
- The stripe may come out 10 to 15% above its area estimate, so the outline is fixed at RTL
  freeze from the first full pass.
- Three lanes do not divide twenty columns, so ``LANES`` stays at 2 unless the first
  synthesis is well under size.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The shift clock generator has no start state. It is off the chains, and stopping
       after a multiple of four pulses only returns it to its power-up state. One step
       ahead, four pulses clock the groups 1, 2, 3, 0, so in capture stripe 1 samples the
       top's old values, and three of four power-ups fail good dies.
     - High
     - The counter is reset synchronously to 00 on every reference pulse while
       ``test_mode`` is 0. The tester gives at least two pulses in that state and stops the
       reference before raising ``test_mode``.
     - ``make scan-sim-nae_top`` from each of the four start states, and a bad case that
       skips the reset pulses and must fail
   * - Keys and values cannot be realigned after an abort or a core reset. A key beat of the
       old frame that is already offered cannot be withdrawn, so it would be taken as row 0
       of the new frame and every later key displaced.
     - High
     - ``key_tuser`` and ``value_tuser`` mark each frame's first beat. After an abort or a
       reset the ingress drops beats until the mark and holds the marked beat until its
       frame's packet is taken with it on one edge. After a reset it also drops queries
       until a packet.
     - Bench runs ``resets`` (source continues the old frame), ``frames`` (abort),
       ``realign`` and ``abort_reset`` (a core reset while an aborting packet waits)
   * - Queries and results move through one stripe at a time, but macro access was budgeted
       as an average over all stripes. With one pixel of staging, a stripe passes about one
       query per 49 cycles, so a band row would take 7,840 cycles against 2,050.
     - High
     - Each query write and each result read takes all four macros in one stalled cycle.
       This adds two cycles per 196 over the plan, for about 202.6 per 16 pixels.
     - ``FIGURE cycles_per_16px`` of ``workload``
   * - The memory test overwrites live frame data and traffic then resumes without an error.
       A test started just after the last query destroys stored keys, queries and results,
       and the next frame uses the damaged rows with ``status_error`` low.
     - Medium
     - ``mbist_start`` is sampled only in the eighth cycle of a core reset's tail, when the
       stripes are empty. After the test the inputs stay closed until the next core reset.
     - Bench run ``mbist``
