Sizing
======

We counted cells at the first full synthesis of each level, at the slow corner with the
real clock of 677.9 ps, to choose ``LANES``.

========================= ============ ========= ========== ============ ==========
Build                     Level        Cells     Registers  SLVT share   Estimate
========================= ============ ========= ========== ============ ==========
first, LANES = 2          nae_stripe   45,570    9,919      16.4%        38,000
final RTL, LANES = 2      nae_stripe   41,214    9,316      16.6%        38,000
final RTL                 nae_top      15,774    5,371      1.1%         28,000
========================= ============ ========= ========== ============ ==========

- The stripe came out 8% over its estimate at ``LANES = 2``. The two lanes take about
  13,000 cells each (value sums and products about 5,000, normalization with the divider
  about 2,700, the score buffer 2,400, the dot product 2,300), and the rest is the
  schedule, the input and output buffers and the memory test.
- ``LANES = 1`` would save one lane, about 13,000 cells, but gives about 400 cycles per
  16 pixels and misses the frame rate. ``LANES = 3`` would add a lane to a stripe that is
  already over its estimate, and twenty columns do not split into groups of three. We
  keep ``LANES = 2``, the value nearest the estimate. The schedule is written for two
  lanes, so 2 is the only value that the RTL builds.
- The top is well under its estimate, since its units are mostly registers on the bus,
  the pass-through and the stream buffers.
- The synthesized stripe holds 0.54 of the locked 76,000 cells and the top 0.28 of
  56,000, both well within the size check's 1.5 times.

The first build is the netlist of the first stripe RTL, read from its synthesis report.
The final counts are from ``build/nae_stripe/synth_counts.txt`` and
``build/nae_top/synth_counts.txt`` of run p4.
