Release 1.0
===========

Release 1.0 is commit ``f583944``. We cloned it into an empty folder, with ``build/``
linked to an empty folder, and ran ``make signoff`` once, with ``SIGNOFF_CORES=8``. It
started at 01:45 and ended at 04:53, 3 hours and 8 minutes in all. Its layouts are those of run r8: the
routed DEF of the top is byte for byte the one that partial sign-off run ``nae_top-x1``
judged, and the stripe's GDS has the hash that ``nae_stripe-r7`` signed off.

The eight flat timing sessions, the scan shift simulations, the four-state reset
simulations and the shift drop checks were also started by hand in the same checkout,
while the hand-off and the sign-off runs went on, so that their figures were at hand sooner. The flat
sessions are files that ``make`` then found up to date, and the other checks ``make
signoff`` ran again itself; the figures below are those of its own steps.

Steps
-----

``make signoff`` prints one line a step and ends with ``failed: signoff_nae_stripe
signoff_nae_top``. Its steps, with the time at which each ended:

===================== ======= ============================================================
Step                  Ended   Result
===================== ======= ============================================================
flow_stripe           01:48   PASS: synthesis to GDS and views, routed +10.4 / +10.3 ps
flow_top              02:59   PASS: synthesis to GDS, routed +14.0 / +3.3 ps, and the
                              hand-off set
signoff_nae_stripe    03:29   FAIL in the script, SIGNOFF PASS in the run (see below)
signoff_nae_top       04:39   FAIL: SIGNOFF FAIL on ``record`` alone
physical-checks       04:39   PASS
scan-sim-nae_stripe   04:40   PASS
scan-sim-nae_top      04:52   PASS
reset-sim-nae_stripe  04:52   PASS
reset-sim-nae_top     04:52   PASS
shift-ir-nae_stripe   04:52   PASS
shift-ir-nae_top      04:53   PASS
===================== ======= ============================================================

The stripe's step failed in the script and not in the sign-off. The step copies the
verdict with ``tee`` into ``build/signoff/nae_stripe.out`` and looks for SIGNOFF PASS
there, but in an empty build the folder ``build/signoff`` did not exist when the first run
started, so ``tee`` wrote nothing and the test failed; the run's own log ends in ``SIGNOFF
PASS nae_stripe``. The top's step found its copy, since the stripe's run had made the
folder by then. The script now makes the folder first (a later commit, not part of the
release).

Sign-off
--------

Stripe, ``nae_stripe`` (30 minutes on 8 cores): SIGNOFF PASS, 29 checks passed, not
applicable frozen, antenna, rebuilt, levels and faults. Setup +14.4 ps, hold +10.3 ps,
drop 0.40% VDD and 0.18% VSS, 59.35 mW, drc on 37 of its 182 windows. The figures are those
of ``nae_stripe-r7``. A ``--release`` run of the same layout (its GDS has the same hash),
made beside the release build while the top's flow ran, also ends in SIGNOFF PASS
(``nae_stripe-release``, 40 minutes on 6 cores).

Top, ``nae_top`` (70 minutes on 8 cores)::

    PASS  size         2 of 2 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 420 s
    PASS  slack        54 of 54 items passed, 425 s
    PASS  crossings    8 of 8 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  bench        15 of 15 items passed, 707 s
    PASS  power        5 of 5 items passed, 791 s
    PASS  lvs          7 of 7 items passed, 891 s
    PASS  routing      6 of 6 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  clocks       18 of 18 items passed, 1947 s
    PASS  sdc          31 of 31 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 2779 s
    PASS  drc          3 of 3 items passed, 4178 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nae_top: run once with --record, and commit it
    figures: ... synth_cells=16198 ... cell_area_um2=4366.2 ... power_mw=498.7 period_ns=0.6779
             setup_slack_ns=0.008169 hold_slack_ns=0.006911 ...
    SIGNOFF FAIL nae_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

All other checks passed too (lock, placement, structure, design, grid, parasitics,
corners, macros, rtl, gatesim, exceptions, constrained, goals). The drop was 1.03% on VDD
and 1.02% on VSS, and the port skew 16.3 ps on the core clock and 12.7 ps on the pixel clock
at SS. The top's rows of ``runs/signoff.csv`` had been taken out after run t4, in the
belief that the next whole run would write them; it does not, since only a run with
``--record`` writes the file. A run with ``--record --only`` of the checks that give the
figures was started at 04:47 and stopped unfinished at 05:36, when its exception audit had
not ended, so the row is still missing.

Own checks
----------

- ``make physical-checks``: cell shares (SLVT 8.53% stripe, 7.86% top, 8.48% engine; hold
  buffers 4.15%, 6.45% and 4.31%; stripe utilization 62.74%), flat timing in every mode at
  SS and FF (func SS +10.8 / +14.5 ps, worst hold +3.3 ps at FF), and group spacing at SS,
  TT and FF in shift and capture (every flop from -99.5 to +96.5 ps of its target at SS).
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top``: 0 bits lost in 16 and 144 chains
  (9,316 and 80,148 flops) through shift, capture and shift, the top from each of the four
  start states of the shift clock generator, and no flop clocked at test entry or exit.
- ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on.
- ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``: 0.14% / 0.08% at 1.25 x 20.7 mW
  (limit 1.0%) and 0.40% / 0.49% at 1.25 x 178.6 mW (limit 2.0%).

Hand-off set
------------

``make handoff`` ran in the release build as part of the top's step and wrote 38 files,
36 of them listed in ``build/handoff/MANIFEST.txt`` with the commit, and its checks passed
(the views against their sessions, the engine abstract's M9-only supply pins, and the
written SDC against the committed constraints at every port). The manifest lists:

- GDS: ``gds/nae_stripe.gds`` (sha256 ``fe0abb74...``), ``gds/nae_top.gds`` (``dce4f4ba...``)
- LEF: ``lef/nae_stripe.lef``, ``lef/nae_top.lef`` (supply pins on M9)
- Liberty: ``lib/nae_stripe_{slow,typical,fast}.lib``, ``lib/nae_top_{slow,typical,fast}.lib``
- netlists: ``netlist/nae_stripe.v``, ``netlist/nae_top.v``
- SPEF: ``spef/nae_stripe.nominal.spef``, ``spef/nae_top.nominal.spef`` (the kit's one set of
  extraction rules)
- SDC: ``sdc/<level>.<mode>.<corner>.sdc`` for both levels, the modes func, shift and
  capture and the corners SS, TT and FF, 18 files
- checks: ``checks/constraints.txt``, ``checks/nae_stripe.views.txt``,
  ``checks/nae_top.views.txt``, ``checks/nae_top.abstract.txt``

Not run
-------

- The recording of the top's figures, a whole sign-off of the top after it, and ``signoff
  run --release`` at the top: the session ended first.
- The sign-off drc windows that its runs do not draw: 1,638 of the top's 2,048 and 145 of
  the stripe's 182.
- The comparison of the engine's timing models with flat timing was not made again on these
  layouts (last made on run r3, in `Hand-off models against flat timing
  <handoff-models.rst>`_).
