Release 1.2
===========

The candidate for release 1.2 is commit ``51da819``. It carries the RTL, flow and record
changes of run r11 (`Stream pairing, abort and test exit <r11-stream-pairing.rst>`_): the
stream pairing, abort and test exit mends, the pixel multiplexer's shift delay that brings
the pass-through into group 0's window, and the figures recorded from partial sign-off runs
of the new layouts.

**Release 1.2 is not signed off.** Its release run passed the stripe's whole sign-off with
``--release`` and every project check that could run, but the top's sign-off failed its
``record`` check on one figure, and the scan shift simulations failed in the project's own
chain check, which listed the reset registers that the new RTL keeps off the chains as
faults. The shift drop checks need the simulations' activity and did not run. Both causes
are mended after the candidate (below); a new release run is needed.

The release run
---------------

We cloned ``51da819`` into an empty folder, with ``build/`` linked to an empty folder, and
ran::

   SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make signoff

from 14:59 to 16:28. The routed DEFs and GDS of both levels are byte for byte those of the
working build of run r11 (stripe DEF ``cdb881cd...``, GDS ``accdb96e...``; top DEF
``335f342d...``, GDS ``438836ef...``).

The eight flat timing sessions (func SS and FF, shift and capture SS, TT and FF) were
started by hand in the same checkout at 15:41, while the hand-off step ran, and had all
ended when the physical checks began; the checks' own ``make`` found them written and did
not run them again.

===================== ============================================================
Step                  Result
===================== ============================================================
flow_stripe           PASS: routed +10.1 / +8.0 ps
flow_top              PASS: routed +9.4 / +6.0 ps, and the hand-off set
signoff_nae_stripe    PASS: SIGNOFF PASS with ``--release``
signoff_nae_top       **FAIL**: 29 checks passed, ``record`` failed (below)
physical-checks       PASS
stripe-pin-margins    PASS
handoff-stripe-models PASS
scan-sim-nae_stripe   **FAIL**: the chain check (below)
scan-sim-nae_top      **FAIL**: the chain check
reset-sim-nae_stripe  PASS
reset-sim-nae_top     PASS
shift-ir-nae_stripe   **FAIL**: no shift activity, since the simulation did not run
shift-ir-nae_top      **FAIL**: as above
===================== ============================================================

Sign-off
~~~~~~~~

Both runs were made with ``--release``; each report.json says ``"release": true`` and lists
no check as not run.

Stripe, ``nae_stripe``: SIGNOFF PASS, 29 checks passed, not applicable frozen, antenna,
rebuilt, levels and faults; ``record`` passed 18 of 18 figures. Setup +17.0 ps, hold
+7.9 ps, drop 0.35% VDD and 0.31% VSS at 59.3 mW, drc on 37 of its 182 windows.

Top, ``nae_top``::

    PASS  slack        54 of 54 items passed, 110 s
    PASS  ir           2 of 2 items passed, 991 s
    PASS  clocks       18 of 18 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1646 s
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL nae_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed (lock, size, structure, placement, design, parasitics,
electrical, corners, equiv, crossings, grid, coverage, macros, bench, rtl, power, gatesim,
lvs, routing, exceptions, constrained, sdc, goals). Setup +4.1 ps in func at SS
(``key_tdata[248]`` into the key input buffer), hold +6.0 ps at FF, drop 1.04% VDD and
0.96% VSS at 498.5 mW. The failed item was ``timed_endpoints``: 39,833 against the 38,814
recorded from release 1.1's layouts, 2.6% more, beyond the check's 2%. The partial runs for
the record before the candidate renewed the figures of size, placement, routing, power,
slack and exceptions, but not those of ``constrained``, which writes this one. The new
layouts have 1,019 more timed endpoints; where they lie was not traced.

Own checks
~~~~~~~~~~

- ``make physical-checks`` passed. Cell shares: SLVT 8.90% stripe, 10.51% top, 9.02% engine;
  hold buffers 3.19%, 5.83% and 3.38%; stripe utilization 62.73% (62.12% without the spare
  cells). Spare reach: every stripe logic cell within 25 um of a cluster, 99.76% of the
  top's. Flat timing met in every mode (func SS +3.9 / +17.4 ps, func FF +146.3 / +6.0 ps,
  shift and capture SS +231.2 / +17.4 ps, FF +508.2 / +6.0 ps, setup / hold). Group
  spacing met at SS, TT and FF in shift and capture, group 0 from -95.5 to +92.3 ps at SS.
- ``make stripe-pin-margins``: every pin within its limits (clock pins +34.43 ps at SS,
  +13.81 ps at FF).
- ``make handoff-stripe-models``: passed (48 rows, three modes, two corners).
- ``make reset-sim-nae_stripe`` and ``reset-sim-nae_top``: 7 and 70 control outputs known
  from the release of reset on.
- ``make scan-sim-nae_stripe`` and ``scan-sim-nae_top`` failed before any simulation: the
  chain check (``scripts/scan_chains.py``) listed ``rst_reg`` in the stripe and the reset
  registers of the egress and the bus stages at the top as flops with no scan twin. It knew
  only the reset synchronizers and the shift clock generator as flops kept off the chains.
- ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top`` need the simulations' activity.

Hand-off set
~~~~~~~~~~~~

``make handoff`` ran as part of the top's step and wrote 38 files, 36 of them listed in
``build/handoff/MANIFEST.txt`` with commit ``51da819``, and its checks passed.

After the candidate, on the same layouts
----------------------------------------

The chain check now lists the held reset registers as flops kept off the chains. In the
working build, whose routed DEFs and GDS are the same files: ``make scan-sim-nae_stripe``
and ``scan-sim-nae_top`` passed (0 bits lost in 16 and 144 chains, 9,315 and 80,309 flops,
through shift, capture and shift, the top from each of the four generator states, no flop
clocked at test entry or exit), and ``make shift-ir-nae_stripe`` and ``shift-ir-nae_top``
passed (stripe 0.15% VDD and 0.10% VSS at 1.25 x 20.5 mW, top 0.38% and 0.42% at
1.25 x 177.2 mW). A partial sign-off run of the top with ``--only constrained
--record`` wrote the new ``timed_endpoints``. These runs are not a release run.

Not run
-------

- A release run of a commit with both mends, which release 1.2 needs.
- The sign-off drc windows that no run drew on these layouts. The candidate's runs drew 37
  of the stripe's 182 windows and 416 of the top's 2,080; a drc run with seed 1 at each
  level, in the working build on the same layouts, passed on as many again, and the overlap
  of the two draws was not counted.
- The engine's models against flat timing (``make handoff-models``), and the bad cases of
  the physical checks, the hand-off checks and the stripe models' comparison, on these
  layouts.
