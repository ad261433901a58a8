Release 1.0.1
=============

Release 1.0.1 is not signed off under the project's present checks: its layouts miss the
stripe clock-pin limit that the stripe views now carry. The top drives the ``clk`` of
stripes 2 and 6 from one leaf at 70 ps at SS against 43 ps, six of the eight stripe clock
pins are over at FF, and ``make stripe-pin-margins`` fails on them (integration notes, What
the engine gives the stripes). The record below is of the run as it was made.

Release 1.0.1 is commit ``485dcc9``. It builds the layouts of release 1.0 (commit
``f583944``) byte for byte, and adds the top's row of ``runs/signoff.csv``, which release
1.0's build lacked, so that the top's sign-off could compare its figures with a record. No
pending list remains. Between the two commits only documents, the layout picture, that
record and the sign-off script (it makes its output folder first, and passes
``SIGNOFF_FLAGS`` to the sign-off runs) changed.

The record
----------

The top's rows were written by a whole sign-off run with ``--record`` (``nae_top-rec``, 48
minutes on 12 cores, 06:04 to 06:52) in the release 1.0 build, the clean checkout of
``f583944``. It ended in SIGNOFF PASS with 29 checks passed and ``record`` not applicable
(17 figures written, none compared), and its figures are those of release 1.0's top run.
The rows were committed as they were written, and the pending list's one row, the missing
record, was removed.

The release run
---------------

We cloned ``485dcc9`` into an empty folder, with ``build/`` linked to an empty folder, and
ran ``make signoff`` once, as::

   SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make signoff

so that both levels' sign-off runs applied the release bars (nothing may be open). It
started at 06:54 and ended at 10:55 (4 hours and 1 minute). The flow pins its own thread
count (8), so the other settings change only how long the sign-off and the hand-off
sessions take.

The GDS of both levels have the hashes of release 1.0 (stripe ``fe0abb74...``, top
``dce4f4ba...``), and the top's routed DEF equals release 1.0's byte for byte.

Steps
~~~~~

``make signoff`` printed one line a step and ended with ``failed: none``:

===================== ======= ============================================================
Step                  Ended   Result
===================== ======= ============================================================
flow_stripe           06:56   PASS: synthesis to GDS and views, routed +10.4 / +10.3 ps
flow_top              08:02   PASS: synthesis to GDS, routed +14.0 / +3.3 ps, and the
                              hand-off set
signoff_nae_stripe    08:25   PASS: SIGNOFF PASS with ``--release``
signoff_nae_top       09:17   PASS: SIGNOFF PASS with ``--release``
physical-checks       10:43   PASS
scan-sim-nae_stripe   10:44   PASS
scan-sim-nae_top      10:54   PASS
reset-sim-nae_stripe  10:54   PASS
reset-sim-nae_top     10:54   PASS
shift-ir-nae_stripe   10:55   PASS
shift-ir-nae_top      10:55   PASS
===================== ======= ============================================================

Sign-off
~~~~~~~~

Both runs were made with ``--release``; each report.json says ``"release": true`` and lists
no check as not run.

Stripe, ``nae_stripe`` (23 minutes on 12 cores): SIGNOFF PASS, 29 checks passed, not
applicable frozen, antenna, rebuilt, levels and faults; ``record`` passed 18 of 18 figures
against the committed row. Setup +14.4 ps, hold +10.3 ps, drop 0.40% VDD and 0.18% VSS at
59.35 mW, drc on 37 of its 182 windows.

Top, ``nae_top`` (52 minutes on 12 cores)::

    PASS  size         2 of 2 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  slack        54 of 54 items passed, 212 s
    PASS  crossings    8 of 8 items passed, 258 s
    PASS  bench        15 of 15 items passed, 471 s
    PASS  power        5 of 5 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  clocks       18 of 18 items passed, 1964 s
    PASS  mutants      2 of 2 items passed, 2025 s
    PASS  drc          3 of 3 items passed, 3086 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=16198 die_area_um2=1.9969e+05 cell_area_um2=4366.2 power_mw=498.7
             period_ns=0.6779 setup_slack_ns=0.008169 hold_slack_ns=0.006911 timed_endpoints=38814
    SIGNOFF PASS nae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other checks passed too (lock, structure, placement, design, parasitics, electrical,
corners, grid, rtl, coverage, macros, gatesim, routing, constrained, exceptions, sdc,
goals). Worst setup +8.2 ps in func at SS (``query_tdata[92]`` into the query skid buffer),
worst hold +6.9 ps at FF in func and shift (the pass-through's scan path from
``stage3_reg[63]`` to ``stage1_reg[81]``), drop 1.03% VDD and 1.02% VSS at 498.7 mW. The
figures equal those of the top's run in the release 1.0 build and of the ``--record`` run
``nae_top-rec`` on the same layouts.

Own checks
~~~~~~~~~~

The figures equal those of release 1.0's build, as the layouts do.

- ``make physical-checks``: cell shares (SLVT 8.53% stripe, 7.86% top, 8.48% engine; hold
  buffers 4.15%, 6.45% and 4.31%; stripe utilization 62.74%), flat timing in every mode at
  SS and FF (func SS +10.8 / +14.5 ps, func FF +150.9 / +3.3 ps, shift and capture SS
  +304.8 and +275.4 / +18.9 ps, FF +510.9 / +3.3 ps, setup / hold), and group spacing at SS,
  TT and FF in shift and capture (every flop from -99.5 to +96.5 ps of its target at SS).
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top``: 0 bits lost in 16 and 144 chains
  (9,316 and 80,148 flops) through shift, capture and shift, the top from each of the four
  start states of the shift clock generator, and no flop clocked at test entry or exit.
- ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on.
- ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``: 0.14% / 0.08% at 1.25 x 20.7 mW
  (limit 1.0%) and 0.40% / 0.49% at 1.25 x 178.6 mW (limit 2.0%).

Six of the eight flat timing sessions ran inside ``make signoff``. While it ran the
physical checks, the sessions capture SS, FF and TT and shift TT were also started by hand
in the same checkout, to have them sooner; each is a file that the checks' own ``make``
then found written or wrote again itself (capture FF and shift TT ran twice; the figures
are those of the later run, which ``make signoff``'s own step made).

Hand-off set
~~~~~~~~~~~~

``make handoff`` ran as part of the top's step and wrote 38 files, 36 of them listed in
``build/handoff/MANIFEST.txt`` with commit ``485dcc9``, and its checks passed (the views
against their sessions, the engine abstract's M9-only supply pins, the written SDC against
the committed constraints at every port). The GDS hashes in the manifest are those given
above; the list of files is that of release 1.0.

Made beside the release, on the same layouts
--------------------------------------------

These ran in the release 1.0 build, whose layouts are the same files, while or after the
release ran:

- The engine's models against flat timing (`Hand-off models against flat timing
  <handoff-models.rst>`_): the model is at most 2.6 ps optimistic on any port class's worst
  figure, and both timers agree on the flat figures to 0.6 ps.
- The own checks' bad cases, which must fail: ``make physical-checks-cases`` (nine cases),
  ``scan-sim-cases``, ``shift-ir-cases``, ``reset-sim-cases`` and ``handoff-cases`` each
  ended with every case failing as it must, ``handoff-cases`` after one fix: its abstract
  case checked the views' abstract, which now also has its supply pins on M9 alone, so the
  check passed on it; the case now moves one VDD shape of a copy to M8.
- The shift drop script scaled to the workload's total power: 0.90% VDD and 1.09% VSS,
  against the sign-off's 1.03% and 1.02% (`Static drop of a scan shift
  <../scripts/README-ir.rst>`_).
- Sign-off drc runs alone (``--only drc``) with other seeds, on the same GDS: seeds 1 to 8 at
  the stripe (8 to 16 minutes each on 3 or 6 cores) and seed 1 at the top (58 minutes on 7
  cores). Each passed. ``scripts/drc_windows.py`` counts the windows that the runs drew
  together, from their window clips: 129 of the stripe's 14 x 13 = 182 windows (the
  release run and seeds 1 to 8) and 612 of the top's 64 x 32 = 2,048 (the release run, the
  record run and seed 1). Of the 53 stripe windows not drawn, 50 overlap one of the eight
  line-buffer macros (72 windows overlap a macro; 22 of those were drawn) and 3 do not
  (column, row from the lower left: 3,0; 5,10; 6,12).

Not run
-------

- The sign-off drc windows that no run drew: 53 of the stripe's and 1,436 of the top's.
- The typical model, the stripe's models and the engine's internal paths against flat
  timing.
