Spare cells and closure
=======================

Run r9 puts spare cells into both levels and closes them again. The layouts are those of
commit ``1949331`` (stripe and top flow), with the stripe's views carrying pin limits.
The plan's section on spare cells gives the grid and the mix.

Spares
------

The floorplan stage places 25 clusters of 21 cells in the stripe (525 cells, 71.1 um2, 0.98%
of its cell area) and 87 clusters of 13 cells at the top (1,131 cells, 143.3 um2, 3.17%),
fixed before the first placement. The routed stripe's utilization is 62.92% with them and
62.30% without. Every logic cell of the stripe lies within 21.3 um of a cluster, and 99.77%
of the top's within 25 um (``make spare-reach``). The sign-off's ``structure`` check flags
none of them, so no ``[[allow]]`` entry was needed. The first top mix, 94 clusters of 21
cells, came to 6.1% of the top's cell area and was cut to 13 cells a cluster.

How the checks treat the spares:

- Equivalence: the spares' outputs drive nothing, so no compared output or register depends
  on them. The sign-off's ``equiv`` and ``rtl`` and the own proof of the routed stripe
  against the RTL (``make equiv-routed-stripe``, exit 0) pass with no setting for them.
- LVS: the spares are cells like any other, on their tie nets, and the sign-off's ``lvs``
  passes at both levels.
- Scan shift simulation: the chain tracer leaves spare flops out of the flops it expects on
  the chains and out of its clock check, since their clock pins are tied off; it passes at
  both levels.
- Reset simulation: the spare flops are never clocked and drive no port, and the four-state
  check of the control outputs passes at both levels.
- Cell shares: the spares count as logic cells in every share, and the script also gives
  their count and area and the stripe's utilization without them.
- Floorplan and stage checks: spare flops must be on no chain, and the spares' tied clock
  pins are the only unclocked pins allowed.

Port budgets on wires
---------------------

The flow and the sign-off took different registers as the reference of the top's port
budgets. The cause was not the two corners of the flow's sessions but the order of reading:
each stage read the constraints with its database, before any wire was estimated, so
``at_mean_arrival`` ranked the registers on clock arrivals without wires. On the release
layout, query input ``query_tdata[92]`` counted from a register 604.7 ps late at SS in the
routing stage, where the sign-off's counted from 624.9 ps:

========================================= ============= ===============
Session on the release 1.0.1 top          Reference     ``query_tdata[92]``
========================================= ============= ===============
Routing stage, constraints before wires   604.7 ps      +16.4 ps
Constraints read again after extraction   615.4 ps      +5.8 ps
Sign-off, SS                              624.9 ps      +8.2 ps
========================================= ============= ===============

Each stage now reads the constraints again once its parasitics are in. With both corners
loaded the choice differs from a single SS session by 1.1 ps on that layout. The pixel
clock's extra 10 ps of flow uncertainty was taken out with it. On the r9 layouts the flow's
routed worst setup is +18.1 ps and the sign-off's +12.8 ps; that gap was not traced path by
path.

Stripe clock pins
-----------------

The stripe's views now give its ``clk`` pin the transition its tree was built for (40.51 ps
at SS, 19.78 ps at FF). Stripes 2 and 6 shared a leaf with 11.9 fF of wire and took 70 ps.
Each stripe's ``clk`` now takes a ``BUFx12f`` beside its pin. The buffers of stripes 2 and 6
first went 67 um west, since their pins lie on the edge of the pass-through's placement
region, and were added to that region. ``make stripe-pin-margins`` then passes with
+24.85 ps at SS and +10.41 ps at FF on the clock pins.

Slews at the top
----------------

- Partial sign-off t1 failed ``electrical`` on two ``test_mode`` branch pins (0.408 ns and
  0.364 ns against 0.32), which the flow's timer does not see under the case analysis.
  A slew repair of the whole design with the case lifted at global route inserted 6,619
  buffers in 5,256 nets, most of them for the stripes' new pin limits, and overflowed the
  routes (GRT-0116). The control nets are now repaired alone, every other net held, to
  their limits: 203 buffers in 147 nets.
- Partial run t2 then failed one egress data pin at 0.3234 ns. A slew over its limit after
  the routed repair now also calls the second repair pass, and the stage gives a wire that
  both passes leave over its limit a buffer halfway along it. In the final run the second
  pass ran and the halfway step found nothing. Partial run t3 passed ``electrical`` and
  ``slack``.

Results
-------

============================= ================== ======================================
Figure                        Release 1.0.1      r9
============================= ================== ======================================
Stripe flow, setup / hold     +10.4 / +10.3 ps   +10.8 / +8.8 ps
Stripe sign-off               PASS, +14.4 /      PASS (whole, ``--record``), +14.6 /
                              +10.3 ps           +8.6 ps
Top flow, setup / hold        +14.0 / +3.3 ps    +18.1 / +3.0 ps
Top sign-off                  PASS, +8.2 /       PASS (whole, ``--record``), +12.8 /
                              +6.9 ps            +1.1 ps
Stripe utilization            62.74%             62.92% (62.30% without spares)
SLVT share, stripe / top      8.53% / 7.86%      12.56% / 10.65%
Hold buffers, stripe / top    4.15% / 6.45%      3.46% / 5.19%
Overflow, stripe / top        8 / 1,386          2 / 650 (last global route)
============================= ================== ======================================

Flat timing (``make flat-timing``, after the flat sessions were taught to leave the spare
flops out) misses hold at func FF by 2.7 ps (TNS -3.3 ps) on ``key_tdata[133]`` into
``u_ingress.u_key_skid.head_data[133]``, and by 0.5 ps on ``value_tdata[216]``. Every other
mode and corner is met: func SS +10.7 ps setup and +16.4 ps hold, shift and capture at FF
+6.1 ps hold. The top's sign-off, which times the stripes by their models, reads +1.1 ps on
hold. This miss is open. Group spacing was still running when the session ended.

Own checks run on the r9 layouts: the cell shares, ``spare-reach`` and its two bad cases,
``stripe-pin-margins``, the four-state reset simulation of both levels, the scan shift
simulation of both levels (the chain tracer first failed on the spares' tied clock pins and
now leaves the spares out), the routed stripe's equivalence with the RTL, and the stripe
models' comparison. Not run on them: group spacing (not finished), the shift drop,
``make handoff`` and the bad cases of the physical and hand-off checks. Those belong to the
release run.

The whole sign-off runs of both levels ran with ``--record`` and wrote the rows of
``runs/signoff.csv``. The stripe's (39 minutes) ended in ``SIGNOFF PASS nae_stripe: 28
passed``, with drop 0.40% VDD and 0.20% VSS. The top's (77 minutes, beside the trial's run
and a CI rehearsal) ended in ``SIGNOFF PASS nae_top: 29 passed``, with drop 1.03% VDD and
1.02% VSS at 500.1 mW, drc on 410 of its 2,048 windows, lvs and levels. The top's hold,
+1.1 ps at FF, is thinner than release 1.0.1's +6.9 ps. A local run of ``.ci/run`` on a
fresh clone of ``0cc792e`` passed 23 of 23 checks in 30 minutes and rebuilt both routed
DEFs byte for byte.

While the top's run was in its drc check, ``make picture-nae_top`` found the stage stamps
of both levels stale after the last edit of the routing script and routed them again. The
rebuilt DEFs, netlists, GDS and stripe views are byte for byte those that the runs judged
(the top run's report hashes its DEF and GDS, and they match), as are the DEFs of the CI
rehearsal's clean build.
