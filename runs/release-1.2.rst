Release 1.2
===========

Release 1.2 is commit ``31d3c20``. It carries the RTL, flow and record changes of run r11
(`Stream pairing, abort and test exit <r11-stream-pairing.rst>`_): the stream pairing,
abort and test exit mends, and the pixel multiplexer's shift delay that brings the
pass-through into group 0's window. After the candidate (``51da819``, below) it adds the
held reset registers to the scan chain check and renews the top's recorded number of timed
endpoints. No commit between the two changes a layout.

**Release 1.2 is signed off.** Its release run gave ``SIGNOFF PASS`` with ``--release`` at
both levels, and every project check of ``make signoff`` passed.

The release run
---------------

We cloned ``31d3c20`` into an empty folder, with ``build/`` linked to an empty folder, and
ran::

   SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make signoff

from 17:58 to 20:19. Nothing was started by hand in that checkout during the run. From
19:40 on, partial sign-off runs of a later commit's testbench and a CI run of that commit ran
on the same machine in folders of their own. The routed DEFs and GDS of both levels are byte
for byte those of the candidate (stripe DEF ``cdb881cd...``, GDS ``accdb96e...``; top DEF
``335f342d...``, GDS ``438836ef...``).

===================== ============================================================
Step                  Result
===================== ============================================================
flow_stripe           PASS: routed +10.1 / +8.0 ps, 0 router markers
flow_top              PASS: routed +9.4 / +6.0 ps, and the hand-off set
signoff_nae_stripe    PASS: SIGNOFF PASS with ``--release``
signoff_nae_top       PASS: SIGNOFF PASS with ``--release``
physical-checks       PASS
stripe-pin-margins    PASS
handoff-stripe-models PASS
scan-sim-nae_stripe   PASS
scan-sim-nae_top      PASS
reset-sim-nae_stripe  PASS
reset-sim-nae_top     PASS
shift-ir-nae_stripe   PASS
shift-ir-nae_top      PASS
===================== ============================================================

Sign-off
~~~~~~~~

Both runs were made with ``--release``. Each report.json says ``"release": true`` and lists
no check as not run. The check lines are in `Sign-off excerpts <signoff-excerpts.rst>`_.

Stripe, ``nae_stripe``: SIGNOFF PASS, 29 checks passed, not applicable frozen, antenna,
rebuilt, levels and faults. ``record`` passed 18 of 18 figures. Setup +17.0 ps, hold
+7.9 ps, drop 0.35% VDD and 0.31% VSS at 59.3 mW, drc on 37 of its 182 windows.

Top, ``nae_top``: SIGNOFF PASS, 30 checks passed, not applicable frozen, antenna, rebuilt
and faults. ``record`` passed 19 of 19 figures, ``timed_endpoints`` among them (39,833).
Setup +4.1 ps in func at SS (``key_tdata[248]`` into the key input buffer), hold +6.0 ps at
FF, drop 1.04% VDD and 0.96% VSS at 498.5 mW with the stripes' power counted, drc on 416 of
the die's 2,080 windows, lvs traced to the cells' pins with the stripes not checked inside.

Own checks
~~~~~~~~~~

- ``make physical-checks`` passed. Cell shares: SLVT 8.90% stripe, 10.51% top, 9.02% engine;
  hold buffers 3.19%, 5.83% and 3.38%; stripe utilization 62.73% (62.12% without the spare
  cells). Spare reach: every stripe logic cell within 25 um of a cluster, 99.76% of the
  top's. Flat timing met in every mode (func SS +3.9 / +17.4 ps, func FF +146.3 / +6.0 ps,
  shift and capture SS +231.2 / +17.4 ps, FF +508.2 / +6.0 ps, setup / hold). Group
  spacing met at SS, TT and FF in shift and capture, group 0 from -95.5 to +92.3 ps and
  group 3 from -118.1 to +35.9 ps at SS. Every figure equals the candidate's.
- ``make stripe-pin-margins``: every pin within its limits (clock pins +34.43 ps at SS,
  +13.81 ps at FF).
- ``make handoff-stripe-models``: passed (48 rows, three modes, two corners).
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top``: 0 bits lost in 16 and 144 chains
  (9,315 and 80,309 flops) through shift, capture and shift, the top from each of the four
  shift clock generator states, and no flop clocked at test entry or exit.
- ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on.
- ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``: stripe 0.15% VDD and 0.10% VSS at
  1.25 x 20.5 mW, top 0.38% and 0.42% at 1.25 x 177.2 mW.

Hand-off set
~~~~~~~~~~~~

``make handoff`` ran as part of the top's step and wrote 38 files, 36 of them listed in
``build/handoff/MANIFEST.txt`` with commit ``31d3c20``, and its checks passed.

The candidate
-------------

The candidate, commit ``51da819``, was run the same way from 14:59 to 16:28, with the eight
flat timing sessions started by hand in the same checkout while the hand-off step ran. Its
stripe gave SIGNOFF PASS. Its top passed 29 checks and failed ``record`` on
``timed_endpoints``: 39,833 against the 38,814 recorded from release 1.1's layouts, 2.6%
more, beyond the check's 2%. The partial runs for the record before the candidate had
renewed the figures of size, placement, routing, power, slack and exceptions, but not those
of ``constrained``, which writes this one. The scan shift simulations failed before any
simulation, in the chain check (``scripts/scan_chains.py``), which listed ``rst_reg`` in the
stripe and the reset registers of the egress and the bus stages at the top as flops with
no scan twin. It knew only the reset synchronizers and the shift clock generator as flops
kept off the chains. The shift drop checks need the simulations' activity and did not run.
Every other step passed, with the figures above.

Commit ``2b66295`` lists the held reset registers in the chain check and renews
``timed_endpoints`` by a partial run of the top with ``--only constrained --record``. The
release run above is the first whole run with both.

After the release run
---------------------

These ran on the same layouts after the release run and are not part of ``make signoff``.

- In the release checkout, ``make handoff-models`` compared the engine's models with flat
  timing, in the router's timer and in OpenROAD (`Hand-off models against flat timing
  <handoff-models.rst>`_): the model is at most 1.0 ps optimistic on the worst rows.
- In the release checkout, the bad cases of the physical checks (nine), the hand-off
  checks (six), the stripe models' comparison (three) and the scan simulations each
  failed, as they must: ``make physical-checks-cases``, ``handoff-cases``,
  ``handoff-stripe-models-cases`` and ``scan-sim-cases``.
- In the working build, whose DEFs and GDS are the same files, sign-off drc runs with
  ``--only drc`` and seeds 1 to 12 at the stripe and 1 to 5 at the top all passed.
  ``scripts/drc_windows.py`` counts the windows that they and the release run drew together:
  137 of the stripe's 182 and 1,171 of the top's 2,080. The count rests on that script's
  assumed window grid.

Not run
-------

- The drc windows that no run drew: the stripe's other 45, each over a line-buffer macro,
  and the top's other 909.
