Release 1.1
===========

The candidate for release 1.1 is commit ``becf453``. It adds spare cells at both levels,
the stage for changes in metal alone (``make eco``), the timing views' pin limits, a buffer
of its own at each stripe clock pin, port budgets read again once wires exist, and the
top's hold margin on its inputs (runs r9 and r10: `Spare cells and closure
<r9-spare-cells.rst>`_, `Hold on the top's inputs <r10-input-hold.rst>`_).

**Release 1.1 is not signed off.** Its release run gave ``SIGNOFF PASS`` with
``--release`` at both levels, and every project check passed but group spacing, which
misses at the slow corner in shift and capture (below). Release 1.0.1 stays the signed-off
release.

The release run
---------------

We cloned ``becf453`` into an empty folder, with ``build/`` linked to an empty folder, and
ran ``make signoff`` once, as::

   SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make signoff

so that both levels' sign-off runs applied the release bars (nothing may be open). It
started at 21:54 and ended at 01:56 (4 hours and 2 minutes). The flow pins its own thread count (8).

The layouts are run r10's: the routed DEFs, and the GDS, of both levels are byte for byte
those of the run r10 build (stripe DEF ``4214dfbc...``, GDS ``cdb602d3...``; top DEF
``b3c2f16b...``, GDS ``2b30f19d...``). The stripe's layout is run r9's.

The flat timing sessions func SS, func FF, shift SS, capture FF, capture TT and capture
SS were also started by hand in the same checkout while the sign-off runs went on,
so that the physical checks would end sooner. Each is a file that the checks' own
``make`` then found written, or wrote again itself: ``make signoff``'s step started shift
SS again, since that session had not ended when the step began; its figures are those of
the later run. A hand-started shift TT was stopped before it began, and the step ran it.

Steps
~~~~~

``make signoff`` printed one line a step and ended with ``failed: physical-checks``:

===================== ======= ============================================================
Step                  Ended   Result
===================== ======= ============================================================
flow_stripe           21:57   PASS: synthesis to GDS and views, routed +10.8 / +8.8 ps
flow_top              23:14   PASS: synthesis to GDS, routed +16.3 / +5.5 ps, and the
                              hand-off set
signoff_nae_stripe    23:46   PASS: SIGNOFF PASS with ``--release``
signoff_nae_top       00:44   PASS: SIGNOFF PASS with ``--release``
physical-checks       01:42   FAIL: group spacing at SS (below); the rest passed
stripe-pin-margins    01:42   PASS
handoff-stripe-models 01:43   PASS
scan-sim-nae_stripe   01:43   PASS
scan-sim-nae_top      01:55   PASS
reset-sim-nae_stripe  01:55   PASS
reset-sim-nae_top     01:55   PASS
shift-ir-nae_stripe   01:56   PASS
shift-ir-nae_top      01:56   PASS
===================== ======= ============================================================

Sign-off
~~~~~~~~

Both runs were made with ``--release``; each report.json says ``"release": true`` and lists
no check as not run.

Stripe, ``nae_stripe`` (32 minutes on 12 cores): SIGNOFF PASS, 29 checks passed, not
applicable frozen, antenna, rebuilt, levels and faults; ``record`` passed 18 of 18 figures
against the committed rows. Setup +14.6 ps (func, SS), hold +8.6 ps (FF), drop 0.40% VDD
and 0.20% VSS at 59.54 mW, drc on 37 of its 182 windows.

Top, ``nae_top`` (about 58 minutes on 12 cores, beside hand-started flat sessions)::

    PASS  equiv        6 of 6 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  slack        54 of 54 items passed, 230 s
    PASS  gatesim      20 of 20 items passed, 692 s
    PASS  power        5 of 5 items passed, 753 s
    PASS  lvs          7 of 7 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  clocks       18 of 18 items passed, 2148 s
    PASS  mutants      2 of 2 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 3473 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=16198 die_area_um2=1.9969e+05 cell_area_um2=4547.6 power_mw=500.09
             period_ns=0.6779 setup_slack_ns=0.017549 hold_slack_ns=0.005808 timed_endpoints=38814
    SIGNOFF PASS nae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other checks passed too (lock, size, structure, design, placement, parasitics,
corners, grid, rtl, bench, coverage, crossings, macros, routing, exceptions, constrained,
sdc, goals). Worst setup +17.5 ps in func at SS (``pix_in[218]`` into the pass-through's
first stage; the pixel inputs are among those whose hold the flow now repairs with the
input margin, which was not traced as the cause of this figure), worst hold +5.8 ps at FF
in every mode (``u_ingress.u_key_skid.head_valid`` to ``ready_reg``), drop 1.03% VDD and
1.02% VSS at 500.1 mW. The release commit holds run r9's recorded rows for the top (run r10's were written by a
partial ``--record`` run and committed after it, in ``4298d6b``); the record check compared
the figures with r9's rows and passed 19 of 19 within 2%.

Own checks
~~~~~~~~~~

- ``make physical-checks`` **failed** on group spacing alone. Cell shares passed (SLVT
  12.56% stripe, 10.59% top, 12.42% engine; hold buffers 3.46%, 5.77% and 3.63%; stripe
  utilization 62.92%, 62.30% without the spare cells), spare reach passed (every stripe
  logic cell within 21.3 um of a cluster, 99.77% of the top's within 25 um, farthest
  28.2 um), and flat timing passed in every mode at SS and FF (func SS +10.7 / +15.8 ps,
  func FF +154.1 / +5.5 ps, shift and capture SS +248.0 / +15.8 ps, FF +519.0 / +5.5 ps,
  setup / hold).
- Group spacing, at SS in shift and capture: group 0 has 358 of its 24,272 flops out of
  its window, its offsets running from -162.9 to +84.4 ps against 150 ps; groups 1 to 3
  are within (-83.2 to +76.6 ps). At TT and FF every group is within (TT -108.5 to
  +66.5 ps, FF -78.0 to +65.1 ps). The flops out are 356 of the pixel pass-through
  (``u_passthru``) and 2 of the test control (``u_test_ctrl``). Against release 1.0.1's
  shift SS session the stripes' flops moved 54.5 ps later (mean 881.8 to 936.3 ps) and
  the pass-through's 16.8 ps earlier (mean 854.2 to 837.4 ps, earliest 782.5 to
  767.0 ps); group 0's mean, which the stripes' flops dominate, moved with them. The stripe
  clock buffers added in run r9 lie on the stripes' path; the rest of the shift was not
  traced. Run r9's group spacing never ended, so the miss was first seen here. It stands
  in ``signoff/pending``.
- ``make stripe-pin-margins``: every stripe pin within its limits (clock pins +24.87 ps at
  SS, +10.42 ps at FF).
- ``make handoff-stripe-models``: passed (48 rows, three modes, two corners).
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top``: 0 bits lost in 16 and 144 chains
  (9,316 and 80,148 flops) through shift, capture and shift, the top in four runs, one from
  each state of the shift clock generator, and no flop clocked at test entry or exit.
  ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on. ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``:
  0.13% / 0.08% at 1.25 x 20.8 mW (limit 1.0%) and 0.38% / 0.55% at 1.25 x 179.1 mW (limit
  2.0%).

The sessions of ``stripe-pin-margins`` and ``handoff-stripe-models`` were also started by
hand in the same checkout (with four threads a session for the models, where the step
gives eight), while the physical checks ran; the step then found them written and ran
the comparisons.

Hand-off set
~~~~~~~~~~~~

``make handoff`` ran as part of the top's step and wrote 38 files, 36 of them listed in
``build/handoff/MANIFEST.txt`` with commit ``becf453``, and its checks passed (the views
against their sessions, with the pin limits; the engine abstract's M9-only supply pins; the
written SDC against the committed constraints at every port).

Made beside the release, on the same layouts
--------------------------------------------

In the run r10 build, whose routed DEFs and GDS are the same files: ``make
physical-checks-cases`` (nine cases), ``handoff-cases`` (six), ``scan-sim-cases``,
``shift-ir-cases``, ``reset-sim-cases`` and ``spare-reach-cases`` each ended with every case
failing as it must.

Not run
-------

- The sign-off drc windows that no run drew on these layouts: the release runs drew 37 of
  the stripe's 182 windows and 410 of the top's 2,048; no run with another seed was made on
  them.
- The engine's models against flat timing (``make handoff-models``) on these layouts.
- The bad cases of the stripe models' comparison (``make handoff-stripe-models-cases``) on
  these layouts.
