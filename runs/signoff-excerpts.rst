Sign-off excerpts
=================

Short excerpts of the sign-off runs, newest first. The check lines are as printed, in the
order the checks ended; notes are left out except where they qualify a result, and long
failure lines are cut.

Release run of e8c86af
----------------------

Release 1.3: the sign-off runs of both levels with ``--release``, in the second invocation
of ``make signoff`` in the release checkout of commit ``e8c86af`` (`Release 1.3
<release-1.3.rst>`_), as printed. The stripe::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  macros       7 of 7 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  corners      14 of 14 items passed, 153 s
    PASS  slack        54 of 54 items passed, 157 s
    PASS  bench        12 of 12 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  crossings    4 of 4 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 406 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  constrained  26 of 26 items passed, 448 s
    PASS  clocks       15 of 15 items passed, 449 s
    PASS  sdc          29 of 29 items passed, 449 s
    PASS  rtl          7 of 7 items passed, 769 s
    PASS  drc          3 of 3 items passed, 837 s
    PASS  routing      6 of 6 items passed, 891 s
    PASS  gatesim      18 of 18 items passed, 1088 s
    PASS  power        3 of 3 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  ir           2 of 2 items passed, 1195 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_16px=202 bench_steady_start_ns=12747 bench_steady_end_ns=23705
    bench_cycles=45426 synth_cells=41641 die_area_um2=17748 core_area_um2=17177 cell_area_um2=7251.5
    wire_length_um=2.5899e+05 power_mw=59.298 period_ns=0.6779 setup_slack_ns=0.017007 hold_slack_ns=0.007894
    timed_endpoints=57078 exceptions=8 excepted_endpoints=32
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 135 s
    PASS  corners      14 of 14 items passed, 136 s
    PASS  slack        54 of 54 items passed, 137 s
    PASS  crossings    8 of 8 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  grid         7 of 7 items passed, 275 s
    PASS  bench        17 of 17 items passed, 311 s
    PASS  macros       7 of 7 items passed, 408 s
    PASS  rtl          6 of 6 items passed, 415 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  power        5 of 5 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 638 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  exceptions   3 of 3 items passed, 1214 s
    PASS  clocks       18 of 18 items passed, 1214 s
    PASS  constrained  26 of 26 items passed, 1214 s
    PASS  sdc          31 of 31 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 2170 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_16px=202 bench_steady_start_ns=12747 bench_steady_end_ns=23705
    bench_cycles=45426 synth_cells=17307 die_area_um2=2.0023e+05 core_area_um2=1.9818e+05 cell_area_um2=4625.9
    wire_length_um=6.1178e+05 power_mw=497.92 period_ns=0.6779 setup_slack_ns=0.01141 hold_slack_ns=0.002178
    timed_endpoints=39827 exceptions=20 excepted_endpoints=300 max_delays_ns=1.5112
    SIGNOFF PASS nae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run of 803b62c
----------------------

The whole run of the stripe with ``--release`` in the release build of commit ``803b62c``,
as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  macros       7 of 7 items passed, 216 s
    PASS  corners      14 of 14 items passed, 217 s
    PASS  slack        54 of 54 items passed, 220 s
    PASS  crossings    4 of 4 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  bench        13 of 13 items passed, 456 s
    PASS  exceptions   3 of 3 items passed, 525 s
    PASS  constrained  26 of 26 items passed, 527 s
    PASS  clocks       15 of 15 items passed, 527 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  sdc          29 of 29 items passed, 528 s
    PASS  rtl          7 of 7 items passed, 619 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  gatesim      20 of 20 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  power        3 of 3 items passed, 1738 s
    PASS  ir           2 of 2 items passed, 1808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run in the same build, stopped at 05:05 after the checks below had ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 45 s
    FAIL  design       13 of 14 items passed, 48 s
            fail bench/runs: 13 runs (at most 12)
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 147 s
    FAIL  electrical   16 of 19 items passed, 148 s
            fail slew/func/SS: 2 pins over; worst _27059_/C 0.3227 ns (at most 0.32), u_stripe2/out_data[7] 0.3...
            fail slew/shift/SS: 2 pins over; worst _27059_/C 0.3227 ns (at most 0.32), u_stripe2/out_data[7] 0....
            fail slew/capture/SS: 2 pins over; worst _27059_/C 0.3227 ns (at most 0.32), u_stripe2/out_data[7] ...
    FAIL  slack        47 of 54 items passed, 152 s
            fail setup/func/SS: -0.019899 ns (at least 0), pix_in[126] to u_passthru.stage1_reg[126]$_DFF_P_/D;...
            fail hold/shift/SS: -0.004645 ns (at least 0), pix_in[10] to u_passthru.stage1_reg[10]$_DFF_P_/D; 3...
            fail hold/shift/TT: -0.002012 ns (at least 0), pix_in[52] to u_passthru.stage1_reg[52]$_DFF_P_/D; 2...
            fail hold/shift/FF: -0.004686 ns (at least 0), pix_in[38] to u_passthru.stage1_reg[38]$_DFF_P_/D; 6...
            fail hold/capture/SS: -0.004645 ns (at least 0), pix_in[10] to u_passthru.stage1_reg[10]$_DFF_P_/D;...
            fail hold/capture/TT: -0.002012 ns (at least 0), pix_in[52] to u_passthru.stage1_reg[52]$_DFF_P_/D;...
            fail hold/capture/FF: -0.004686 ns (at least 0), pix_in[38] to u_passthru.stage1_reg[38]$_DFF_P_/D;...
    PASS  corners      14 of 14 items passed, 152 s
    PASS  crossings    8 of 8 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  grid         7 of 7 items passed, 343 s
    PASS  bench        18 of 18 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 466 s
    PASS  power        5 of 5 items passed, 503 s
    PASS  macros       7 of 7 items passed, 602 s
    PASS  gatesim      26 of 26 items passed, 612 s
    PASS  lvs          7 of 7 items passed, 682 s

Release 1.2
-----------

The whole runs of both levels with ``--release`` in the release 1.2 build (commit
``31d3c20``), as printed. The stripe::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  macros       7 of 7 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  corners      14 of 14 items passed, 104 s
    PASS  slack        54 of 54 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 128 s
    PASS  crossings    4 of 4 items passed, 158 s
    PASS  bench        13 of 13 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  exceptions   3 of 3 items passed, 307 s
    PASS  constrained  26 of 26 items passed, 307 s
    PASS  clocks       15 of 15 items passed, 307 s
    PASS  sdc          29 of 29 items passed, 308 s
    PASS  drc          3 of 3 items passed, 364 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 403 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  gatesim      20 of 20 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  power        3 of 3 items passed, 823 s
    PASS  ir           2 of 2 items passed, 868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_16px=202 bench_steady_start_ns=12747 bench_steady_end_ns=23705 bench_cycles=45426 synth_cells=41641 die_area_um2=17748 core_ ...
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  corners      14 of 14 items passed, 102 s
    PASS  slack        54 of 54 items passed, 103 s
    PASS  rtl          6 of 6 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  bench        17 of 17 items passed, 223 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  crossings    8 of 8 items passed, 246 s
    PASS  macros       7 of 7 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  power        5 of 5 items passed, 406 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  routing      6 of 6 items passed, 634 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  clocks       18 of 18 items passed, 829 s
    PASS  constrained  26 of 26 items passed, 829 s
    PASS  exceptions   3 of 3 items passed, 829 s
    PASS  sdc          31 of 31 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 1478 s
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_16px=202 bench_steady_start_ns=12747 bench_steady_end_ns=23705 bench_cycles=45426 synth_cells=17200 die_area_um2=2.0023e+05  ...
    SIGNOFF PASS nae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 candidate
---------------------

The candidate's stripe run (commit ``51da819``) printed the same check lines as the
release's, with other times. The end of its top run::

    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1646 s
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 19 items passed, 0 s
            fail timed_endpoints: 39833, recorded as 38814 (within 776)
    SIGNOFF FAIL nae_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

The whole runs of both levels with ``--release`` in the release 1.1 build (commit
``becf453``), as printed. The stripe::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 243 s
    PASS  electrical   19 of 19 items passed, 243 s
    PASS  corners      14 of 14 items passed, 248 s
    PASS  slack        54 of 54 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  crossings    4 of 4 items passed, 391 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  bench        13 of 13 items passed, 772 s
    PASS  coverage     3 of 3 items passed, 893 s
    PASS  rtl          7 of 7 items passed, 900 s
    PASS  exceptions   3 of 3 items passed, 1177 s
    PASS  constrained  26 of 26 items passed, 1178 s
    PASS  clocks       15 of 15 items passed, 1178 s
    PASS  sdc          29 of 29 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  power        3 of 3 items passed, 1832 s
    PASS  ir           2 of 2 items passed, 1917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  corners      14 of 14 items passed, 228 s
    PASS  slack        54 of 54 items passed, 230 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 539 s
    PASS  bench        15 of 15 items passed, 547 s
    PASS  coverage     3 of 3 items passed, 583 s
    PASS  crossings    8 of 8 items passed, 583 s
    PASS  macros       7 of 7 items passed, 615 s
    PASS  gatesim      20 of 20 items passed, 692 s
    PASS  power        5 of 5 items passed, 753 s
    PASS  lvs          7 of 7 items passed, 1081 s
    PASS  routing      6 of 6 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  exceptions   3 of 3 items passed, 2148 s
    PASS  clocks       18 of 18 items passed, 2148 s
    PASS  constrained  26 of 26 items passed, 2148 s
    PASS  sdc          31 of 31 items passed, 2152 s
    PASS  mutants      2 of 2 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 3473 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run r9, spare cells
-------------------

The whole runs of both levels with ``--record`` on the spare-cell layouts, and the trial
change's run::

    PASS  frozen       3 of 3 items passed, 217 s
    PASS  rtl          7 of 7 items passed, 1695 s
    SIGNOFF PASS nae_stripe-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 2009 s
    PASS  drc          3 of 3 items passed, 1732 s
    figures: ... cell_area_um2=7238.1 power_mw=59.538 period_ns=0.6779 setup_slack_ns=0.014563 hold_slack_ns=0.008616
    SIGNOFF PASS nae_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 652 s
    PASS  slack        54 of 54 items passed, 658 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 4585 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=4525.7 power_mw=500.13 period_ns=0.6779 setup_slack_ns=0.012772 hold_slack_ns=0.001122
    SIGNOFF PASS nae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.0.1
-------------

The excerpt of the top's ``--release`` run in the release 1.0.1 build, and the stripe's
verdict and figures, are in `Release 1.0.1 <release-1.0.1.rst>`_ (section Sign-off).

Release 1.0 layouts, top record run
-----------------------------------

Top, ``nae_top-rec`` (48 minutes on 12 cores, whole run with ``--record``), on the top of
the release 1.0 build (clean checkout of ``f583944``), which wrote the top's rows of
``runs/signoff.csv``::

    PASS  slack        54 of 54 items passed, 189 s
            note: timed by the project's Liberty views as given, not flat: nae_stripe
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  drc          3 of 3 items passed, 2621 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=16198 die_area_um2=1.9969e+05 cell_area_um2=4366.2 power_mw=498.7 period_ns=0.6779
             setup_slack_ns=0.008169 hold_slack_ns=0.006911 timed_endpoints=38814 exceptions=20
    SIGNOFF PASS nae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst items: setup func SS +8.2 ps (``query_tdata[92]`` into the query skid buffer), hold
func and shift FF +6.9 ps (pass-through scan path ``stage3_reg[63]`` to ``stage1_reg[81]``).
The record check does not compare in a run that writes; the next whole run compares with
these rows.

Run r7 and r8
-------------

Stripe, ``nae_stripe-r7`` (43 minutes on 6 cores), on the stripe of runs r6 to r8, whose
GDS carries no time of writing from this run on::

    PASS  placement    4 of 4 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  electrical   19 of 19 items passed, 700 s
    PASS  slack        54 of 54 items passed, 706 s
    PASS  drc          3 of 3 items passed, 2210 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2563 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=59.352 period_ns=0.6779 setup_slack_ns=0.014401 hold_slack_ns=0.01029 ...
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``nae_top-t6`` (17 minutes on 8 cores, ``--only
slack,electrical,ir,power,levels,placement,grid,routing``), on run r7. The failures are
those of pending rows whose items now pass; the rows were removed::

    PASS  placement    4 of 4 items passed, 78 s
    FAIL  electrical   19 of 21 items passed, 343 s
            fail pending/slew/*: nothing fails under the pending row nae_top:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row nae_top:electrical:port_buffers: ...
    FAIL  slack        54 of 55 items passed, 343 s
            fail pending/setup/func/SS: nothing fails under the pending row nae_top:slack:setup/func/SS: ...
    PASS  grid         7 of 7 items passed, 392 s
    PASS  power        5 of 5 items passed, 403 s
            note: each nae_stripe counts with the 59.35 mW of its own run
    PASS  routing      6 of 6 items passed, 735 s
    FAIL  ir           2 of 3 items passed, 992 s
            fail pending/*: nothing fails under the pending row nae_top:ir: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=498.59 period_ns=0.6779 setup_slack_ns=0.001083 hold_slack_ns=0.002501

The drop analysis of t6 read 1.03% on VDD and 1.02% on VSS (its VDD.log and VSS.log).

Top, ``nae_top-x1`` (4 minutes on 8 cores, ``--only slack,electrical``), on run r8::

    PASS  electrical   19 of 19 items passed, 254 s
    PASS  slack        54 of 54 items passed, 255 s
    figures: period_ns=0.6779 setup_slack_ns=0.008169 hold_slack_ns=0.006911
    SIGNOFF PARTIAL nae_top (not signed off): 2 passed; not run: ...

Run r6
------

The excerpts below are of the sign-off runs on the layouts of run r6 (the stripe at commit
``ef2544e``, the top at ``25807e4``): ``nae_stripe-r6`` and ``nae_top-t4`` whole, and
``nae_top-t5`` with ``--only power,ir,levels``.

Stripe, ``nae_stripe-r6`` (44 minutes on 6 cores)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  crossings    4 of 4 items passed, 478 s
    PASS  macros       7 of 7 items passed, 534 s
    PASS  bench        13 of 13 items passed, 1074 s
    PASS  parasitics   3 of 3 items passed, 1205 s
    PASS  electrical   19 of 19 items passed, 1205 s
    PASS  slack        54 of 54 items passed, 1210 s
    PASS  corners      14 of 14 items passed, 1210 s
    PASS  coverage     3 of 3 items passed, 1234 s
    PASS  rtl          7 of 7 items passed, 1318 s
    PASS  power        3 of 3 items passed, 1566 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 2086 s
    PASS  exceptions   3 of 3 items passed, 2306 s
    PASS  constrained  26 of 26 items passed, 2307 s
    PASS  clocks       15 of 15 items passed, 2307 s
    PASS  sdc          29 of 29 items passed, 2308 s
    PASS  drc          3 of 3 items passed, 2397 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 2460 s
    PASS  mutants      2 of 2 items passed, 2650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``nae_top-t4`` (74 minutes on 8 cores)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  placement    4 of 4 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  crossings    8 of 8 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  rtl          6 of 6 items passed, 496 s
    PASS  bench        15 of 15 items passed, 498 s
    FAIL  electrical   15 of 19 items passed, 498 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
            fail slew/func/SS: 1 pins over; worst rebuffer14201/A 0.3255 ns (at most 0.32) [open: test_mode: 48 pins over at SS, worst 2.53 ns against 0.3
            fail slew/shift/SS: 1 pins over; worst rebuffer14201/A 0.3255 ns (at most 0.32) [open: test_mode: 48 pins over at SS, worst 2.53 ns against 0.
            fail slew/capture/SS: 1 pins over; worst rebuffer14201/A 0.3255 ns (at most 0.32) [open: test_mode: 48 pins over at SS, worst 2.53 ns against 
    FAIL  slack        53 of 54 items passed, 502 s
            fail setup/func/SS: -0.003925 ns (at least 0), pix_in[247] to u_passthru.stage1_reg[247]$_DFF_P_/D; 3 of 12300 endpoints miss, by 0.009784 ns 
    PASS  corners      14 of 14 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 751 s
    PASS  power        5 of 5 items passed, 820 s
    PASS  grid         7 of 7 items passed, 844 s
    PASS  macros       7 of 7 items passed, 899 s
    PASS  lvs          7 of 7 items passed, 974 s
    PASS  gatesim      20 of 20 items passed, 985 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  clocks       18 of 18 items passed, 2372 s
    PASS  exceptions   3 of 3 items passed, 2372 s
    PASS  constrained  26 of 26 items passed, 2372 s
    PASS  sdc          31 of 31 items passed, 2377 s
    PASS  mutants      2 of 2 items passed, 3135 s
    PASS  drc          3 of 3 items passed, 4435 s
            note: the deck ran on 410 of the die's 2048 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail nae_stripe: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       15 of 19 items passed, 0 s
            fail cell_area_um2: 4334.7, recorded as 4508.7 (within 90.2)
            fail power_mw: 24.054, recorded as 501 (within 10)
            fail setup_slack_ns: -0.003925, recorded as -0.018415 (within 0.0136)
            fail wire_length_um: 5.9327e+05, recorded as 6.0936e+05 (within 1.22e+04)
    SIGNOFF FAIL nae_top (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Top, ``nae_top-t5`` (power, ir and levels, with the stripe's run in the build folder)::

    PASS  power        5 of 5 items passed, 192 s
            note: each nae_stripe counts with the 59.35 mW of its own run
    FAIL  ir           0 of 2 items passed, 1052 s
            fail drop/VDD: 2.1729 % (at most 1.6), 15.2 mV at u_stripe1 (255.312, 221.48)
            fail drop/VSS: 2.1701 % (at most 1.6), 15.2 mV at u_stripe0 (107.136, 221.48)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL nae_top (not signed off): 2 passed; failed: ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

Run r3
------

Short excerpts of the whole sign-off runs of run r3, on the layouts that commit ``8ce911e``
builds: ``nae_stripe-r3`` and ``nae_top-t2``, both with ``--record``. Notes are left out
except where they qualify a result.

Stripe, ``nae_stripe-r3`` (35 minutes on 8 cores)::

    PASS  placement    4 of 4 items passed, 43 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 168 s
            note: compared only with scan_en = 0
    PASS  lvs          7 of 7 items passed, 219 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    4 of 4 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 504 s
    PASS  slack        54 of 54 items passed, 508 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  coverage     3 of 3 items passed, 1536 s
    PASS  routing      6 of 6 items passed, 1586 s
    PASS  bench        13 of 13 items passed, 1606 s
    PASS  power        3 of 3 items passed, 1652 s
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  clocks       15 of 15 items passed, 1723 s
    PASS  sdc          29 of 29 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  ir           2 of 2 items passed, 1746 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M6; VSS over its 30 pin shapes on M6
    PASS  gatesim      20 of 20 items passed, 1901 s
    PASS  mutants      2 of 2 items passed, 2082 s
    figures: ... synth_cells=40750 die_area_um2=17804 core_area_um2=17232 cell_area_um2=7205.9 power_mw=59.568
             period_ns=0.6779 setup_slack_ns=0.011997 hold_slack_ns=0.010133 timed_endpoints=57083
    SIGNOFF PASS nae_stripe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``nae_top-t2``::

    PASS  structure    6 of 6 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  crossings    8 of 8 items passed, 267 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  bench        15 of 15 items passed, 504 s
    PASS  coverage     3 of 3 items passed, 629 s
    FAIL  electrical   10 of 19 items passed, 651 s
            fail slew/func/SS: 74 pins over; worst u_clock_hub.u_pixel_clock_mux.u_select_inv/A 2.282 ns (at most 0.32)
    FAIL  slack        53 of 54 items passed, 658 s
            fail setup/func/SS: -0.018415 ns (at least 0), u_stripe2/out_data[17] to
                 u_egress.u_egress_stage2.data_reg[17]$_DFF_P_/D; 28 of 12300 endpoints miss, by 0.06875 ns in all
            note: timed by the project's Liberty views as given, not flat: nae_stripe
    PASS  power        5 of 5 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 1023 s
    FAIL  ir           0 of 2 items passed, 1204 s
            fail drop/VDD: 8.0123 % (at most 1.6), 56.1 mV at u_stripe6 (405.648, 79.84)
            fail drop/VSS: 6.9617 % (at most 1.6), 48.7 mV at u_stripe5 (256.608, 79.84)
    PASS  routing      6 of 6 items passed, 1204 s
    PASS  gatesim      20 of 20 items passed, 1207 s
    PASS  clocks       18 of 18 items passed, 2613 s
    PASS  sdc          31 of 31 items passed, 2621 s
    PASS  mutants      2 of 2 items passed, 3457 s
    FAIL  drc          3 of 4 items passed, 5077 s
            fail rule/M4.W.3: 5984 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                 at (600.51, 268.44) in nae_top ... and 5981 more; stock blocks have none
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... synth_cells=16198 die_area_um2=2.0077e+05 cell_area_um2=4508.7 power_mw=501 period_ns=0.6779
             setup_slack_ns=-0.018415 hold_slack_ns=0.001512 timed_endpoints=38814
    SIGNOFF FAIL nae_top (not signed off): 25 passed; failed: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Runs nae_stripe-r4 and nae_top-t3
---------------------------------

The stripe's whole run and the top's partial run (power, ir, slack, electrical) on the r4 layouts::

    PASS  slack        54 of 54 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 2860 s
    PASS  drc          3 of 3 items passed, 4486 s
    SIGNOFF PASS nae_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 526 s
    FAIL  slack        51 of 54 items passed, 575 s
    FAIL  ir           2 of 3 items passed, 1670 s
    drop/VDD: 0.65857 % (at most 1.6), 4.61 mV at clkbuf_8_5__f__06708_ (476.01, 42.39)
    drop/VSS: 0.48757 % (at most 1.6), 3.41 mV at clkbuf_9_1__f__06707_ (8.856, 132.84)

The third ir item failed only because signoff/pending still listed the drop; the row is removed.
Electrical failed on the slew of test_mode (48 pins over at SS, worst 2.525 ns).
