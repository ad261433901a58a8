Sign-off excerpts
=================

Short excerpts of the partial sign-off runs of this pass. No whole sign-off run has been
made yet, so every verdict is PARTIAL. The top's function checks are from ``make ci`` on a fresh
clone of commit ``1101f25``, the stripe's from a run on the sources of commit ``4cb211b``,
and the early checks from the placed designs of runs p6 (top) and p2 (stripe).

Top, function checks (bench of commit ``8f63c6f``, unchanged since)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 1118 s
    figures: bench_cycles_per_16px=202 bench_steady_start_ns=12747 bench_steady_end_ns=23705 bench_cycles=45426
    SIGNOFF PARTIAL nae_top (not signed off): 4 passed; not run: coverage, gatesim, ...

Stripe, function checks, tested through the top's bench as ``u_stripe0`` to
``u_stripe7`` (bench of commit ``4cb211b``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        13 of 13 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 364 s
    SIGNOFF PARTIAL nae_stripe (not signed off): 4 passed; not run: coverage, gatesim, ...

Top, early checks on the placed DEF of run p6::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  26 of 26 items passed, 221 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  sdc          31 of 31 items passed, 226 s
    figures: timed_endpoints=37828 exceptions=18 excepted_endpoints=12 max_delays_ns=1.5112

Stripe, early checks on the placed DEF of run p2 (both levels pass them again in every CI run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 349 s
    PASS  constrained  26 of 26 items passed, 350 s
    PASS  sdc          29 of 29 items passed, 350 s
    figures: timed_endpoints=56941 exceptions=6 excepted_endpoints=0
