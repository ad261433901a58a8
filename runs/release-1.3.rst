Release 1.3
===========

Release 1.3 is commit ``e8c86af``. It carries the ingress change of run r12 (`Aborting
packet held at the port <r12-abort-at-port.rst>`_), the top layout of run r13
(`Pass-through in the channels beside column 2 <r13-pass-through-channels.rst>`_) and the
top's figures recorded on that layout. The stripe's layout is byte for byte release 1.2's.

**Release 1.3 is signed off.** The sign-off command gave ``SIGNOFF PASS`` with
``--release`` at both levels, and every project check of ``make signoff`` passed on the
same layouts.

The release run
---------------

The run took two invocations of ``make signoff``, since the sign-off refuses ``--record``
in a release run.

1. We cloned ``04f180c`` into an empty folder, with ``build/`` linked to an empty folder,
   and ran ``SIGNOFF_FLAGS="--release --record" SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make
   signoff`` from 09:14 to 11:31. It built both levels and the hand-off set, and each
   sign-off step stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
   the record; write it in a run of your own``. Every project check after them ran and
   passed.
2. The top's figures were then recorded by a partial sign-off with ``--record`` in the
   working build, whose DEFs and GDS are the same files (commit ``e8c86af``, which changes
   only ``runs/signoff.csv`` and removes the empty pending list). We cloned ``e8c86af``
   into an empty folder, copied the first checkout's ``build/nae_stripe``,
   ``build/nae_top``, ``build/handoff`` and ``build/handoff-check`` into its empty build
   folder, and ran ``SIGNOFF_FLAGS=--release OWN_CHECKS=" " SIGNOFF_CORES=12
   HANDOFF_RUN_THREADS=8 make signoff`` from 10:39 to 11:35, while the first
   invocation's project checks were still running in their own folder. Both flow steps found
   every stage up to date and ran no tool (the hand-off step wrote its manifest again, naming
   ``e8c86af``); both sign-offs ran and passed; the project's checks were left out, since
   they had run on the same files.

Two partial sign-offs of the same layout ran on the same machine in the working build during
the first invocation: slack, electrical and clocks from 09:14 to 09:34, and the one for the
record from 10:15 to 10:37. The routed DEFs and GDS, by SHA-256 as in release 1.2's record:
stripe DEF ``cdb881cd...``, GDS ``accdb96e...``, the same as release 1.2's; top DEF
``882f09d2...``, GDS ``9e0d73cb...``.

===================== ============================================================
Step                  Result
===================== ============================================================
flow_stripe           PASS: routed +10.1 / +8.0 ps, 0 router markers
flow_top              PASS: routed +13.1 / +6.3 ps, 0 router markers, and the
                      hand-off set
signoff_nae_stripe    PASS: SIGNOFF PASS with ``--release`` (second invocation)
signoff_nae_top       PASS: SIGNOFF PASS with ``--release`` (second invocation)
physical-checks       PASS (first invocation)
stripe-pin-margins    PASS (first invocation)
handoff-stripe-models PASS (first invocation)
scan-sim-nae_stripe   PASS (first invocation)
scan-sim-nae_top      PASS (first invocation)
reset-sim-nae_stripe  PASS (first invocation)
reset-sim-nae_top     PASS (first invocation)
shift-ir-nae_stripe   PASS (first invocation)
shift-ir-nae_top      PASS (first invocation)
===================== ============================================================

Sign-off
~~~~~~~~

Both runs were made with ``--release``. Each report.json says ``"release": true`` and lists
no check as not run. The check lines are in `Sign-off excerpts <signoff-excerpts.rst>`_.

Stripe, ``nae_stripe``: SIGNOFF PASS, 29 checks passed, not applicable frozen, antenna,
rebuilt, levels and faults. ``record`` passed 18 of 18 figures. Setup +17.0 ps, hold
+7.9 ps, drop 0.35% VDD and 0.31% VSS at 59.3 mW, drc on 37 of its 182 windows. Its
``rtl`` check left 759 of 28,683 compare points in the lanes' dot products to 20,000
random cycles (64 runs, no difference).

Top, ``nae_top``: SIGNOFF PASS, 30 checks passed, not applicable frozen, antenna, rebuilt
and faults. ``record`` passed 19 of 19 figures. Setup +11.4 ps in func at SS
(``value_tdata[2]`` into the value input buffer), hold +2.2 ps in func at FF (``pix_in[1]``
into the pass-through's first register), pixel port skew 19.4 ps and core 15.0 ps at SS,
clock slew at most 33.0 ps, drop 1.03% VDD and 0.96% VSS at 497.9 mW with the stripes'
power counted, drc on 416 of the die's 2,080 windows, lvs traced to the cells' pins with
the stripes not checked inside. The bench's twelve runs took 60 s, over the 40 s that the
sign-off notes. Coverage 99.85% of lines and 99.84% of branches; mutants 30 of 30 and 18
of 20.

Own checks
~~~~~~~~~~

- ``make physical-checks`` passed. Cell shares: SLVT 8.90% stripe, 6.60% top, 8.73% engine;
  hold buffers 3.19%, 6.94% and 3.46% (the top's limit is under 7%); stripe utilization
  62.73% (62.12% without the spare cells). Spare reach: every stripe logic cell within
  25 um of a cluster, 99.51% of the top's. Flat timing met in every mode (func SS
  +10.3 / +18.1 ps, func FF +167.3 / +4.8 ps, shift SS +207.7 / +20.2 ps, shift FF
  +526.7 / +6.8 ps, capture SS +207.7 / +18.1 ps, capture FF +526.7 / +6.8 ps, setup /
  hold). Group spacing met at SS, TT and FF in shift and capture: group 0 from -145.7 to
  +82.3 ps at SS, its early end on the pass-through, 4.3 ps inside the 150 ps window.
- ``make stripe-pin-margins``: every pin within its limits (clock pins +35.10 ps at SS,
  +14.26 ps at FF).
- ``make handoff-stripe-models``: passed (48 rows, three modes, two corners).
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top``: 0 bits lost in 16 and 144 chains
  (9,315 and 80,308 flops) through shift, capture and shift, the top from each of the four
  shift clock generator states.
- ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on.
- ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``: stripe 0.15% VDD and 0.10% VSS at
  1.25 x 20.5 mW, top 0.40% and 0.43% at 1.25 x 176.7 mW.

Hand-off set
~~~~~~~~~~~~

``make handoff`` ran as part of the top's step of the first invocation, with its checks,
which passed, and its manifest was written again in the second, naming ``e8c86af``.

After the release run
---------------------

These ran on the same layouts after the release run and are not part of ``make signoff``.

- In the first release checkout, the bad cases of the physical checks, the hand-off checks,
  the stripe models' comparison and the scan simulations each failed, as they must
  (``make physical-checks-cases``, ``handoff-cases``, ``handoff-stripe-models-cases`` and
  ``scan-sim-cases``, 11:39 to 12:09).
- In the same checkout, ``make handoff-models`` compared the engine's models with flat
  timing in func, shift and capture at SS and FF: the model is at most 0.3 ps optimistic
  (func FF, port to register setup) and up to 1.6 ps pessimistic on the worst rows.
- In the working build, whose top DEF is the same file, ``make equiv-routed-top`` proved
  the routed top equal to the RTL, and ``make equiv-broken-top`` failed on a copy with one
  gate changed, as it must.
- In the working build, a sign-off of the top with ``--only drc --seed 1`` passed (12:10 to
  12:36). ``scripts/drc_windows.py`` counts 628 of the top's 2,080 windows drawn by it and
  the release run together, on its assumed window grid.
- A local CI run of ``e8c86af`` from a fresh clone with an empty home folder passed 23 of
  23 checks (11:37 to 12:05).

Not run
-------

- Sign-off drc with other seeds at the stripe, whose release 1.2 runs drew 137 of its 182
  windows on the same file, and with further seeds at the top (1,452 windows not drawn).
