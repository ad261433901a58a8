Closure, second pass (r5, r6, t4)
=================================

This pass took the stripe back inside its utilization window, closed the stripe's drop
again, and went after the top's misses of run t3 at their causes. Run r6 is the layout
that the landed commit builds: the stripe at commit ``ef2544e`` and the top at commit
``25807e4``. Sign-off run ``nae_stripe-r6`` judged that stripe and the whole sign-off run
``nae_top-t4`` that top. Run r5 was the step between them.

Stripe outline and drop
-----------------------

The stripe missed its utilization window by 0.01 point after run r4 (61.99% against 63%
within a point). The placement utilization that sizes the core went from 0.575 to 0.585,
which makes the core 0.864 um narrower (134.352 x 127.440 um). Run r5 routed to 62.87%
with +14.0 / +10.3 ps, and sign-off run ``nae_stripe-r5`` passed 28 checks but failed
``ir``:

::

    FAIL  ir           1 of 2 items passed, 1796 s
            fail drop/VDD: 0.85371 % (at most 0.8), 5.98 mV at clkbuf_leaf_109_clk (125.82, 99.09)

The worst cells were two clock leaf buffers side by side at the start of a row segment
just east of a value macro's halo, as in run r4 (0.75%, at the end of a segment west of the
other value column). The drop there is in the single M2-to-M5 via stack that feeds the rail
segment's dead end, and with the M5 straps at 4.32 um such an end can lie up to 4 um from
the nearest stack of its net. An offset that serves all six row ends beside the macros and
the core edges does not exist at that pitch (the best leaves 3.8 um), so the straps went
to 3.456 um (8 sites), and each rail meets a stack of each net every 3.456 um.

============================ ============= ============= =============
Stripe                       r4            r5            r6
============================ ============= ============= =============
Core (um)                    135.216 wide  134.352 wide  134.352 wide
M5 strap pitch               4.32 um       4.32 um       3.456 um
Utilization (own check)      61.99%        62.87%        62.74%
Routed setup / hold (flow)   +17.5 / +10.0 +14.0 / +10.3 +10.4 / +10.3
Drop VDD / VSS (sign-off)    0.75 / 0.50%  0.85 / 0.48%  0.40 / 0.18%
Sign-off                     PASS          FAIL (ir)     PASS
============================ ============= ============= =============

Sign-off run ``nae_stripe-r6`` ends in SIGNOFF PASS with 29 checks: setup +14.4 ps at SS,
hold +10.3 ps at FF, drc on 37 of its 182 windows. The drop figures of r6 are the extremes
of its node voltage files (2.8 mV and 1.3 mV).

Top
---

The top of run r6 carries four changes, each aimed at one miss of run t3.

- Test control. The registers that sample ``mbist_start`` stood 430 um west of the pin and
  were clocked 73 ps before the mean, so the path missed setup by 12.7 ps. They are now held
  in a region at the east end of the middle channel, beside the pin. The flag that opens the
  inputs crosses the die from there, register to register.
- Control nets. The layout tool's timer gives a net under case analysis no transition, so
  repair never saw the slews of ``test_mode`` and ``scan_en`` (2.53 ns at the kept buffer,
  and 0.5 ns on scan enables behind a hold buffer, in t3). Placement and the clock tree
  stage now repair them once more with the case analysis lifted. The same repair at global
  route, on the routes' parasitics, rebuffered 5,700 nets even without a margin and the
  routes overflowed (run r5, twice), so that stage only reports them.
- Shift group delays. In test mode groups 0, 1 and 2 take their shift clock through 4, 4 and
  3 buffers (BUFx2) between the shift clock generator and their multiplexers, about 116,
  116 and 87 ps at SS by the cells' tables. The counts come from run r3's group spacing,
  where group 3 read +40 to +195 ps from its target. Functional mode selects ``clk`` at the
  same multiplexers and never passes these buffers. The scan ports of groups 1 to 3 count
  from group 0's mean, which now lies later, and the hold miss of ``scan_in[78]`` is gone
  (t4: +6.1 ps at FF in shift and capture).
- Routed margin. Sign-off's extraction reads the top's long nets slower than the flow's, by
  up to 13 ps in t3, so the routed repair now keeps 15 ps of setup in hand.

Run r5 also showed 60 M6 spacing markers at stripe 6's west edge: the top's M6 straps ended
40 nm from the stripe's own. The top's grid now stops 0.1 um short of the stripes.

========================== ============== ============== =============
Top                        r4 / t3        r5 (trial)     r6 / t4
========================== ============== ============== =============
Die (um)                   643.248 wide   639.792 wide   639.792 wide
Routed setup / hold (flow) +0.6 / +2.3    +15.9 / +7.0   +15.3 / +5.2
Router markers             0              60             0
Sign-off setup func SS     -12.7 ps       not run        -3.9 ps
Sign-off hold shift FF     -9.4 ps        not run        met
Slew over (func SS)        48 pins        not run        1 pin
Drop, no stripe power      0.66 / 0.49%   not run        0.60 / 0.56%
========================== ============== ============== =============

The whole sign-off of run t4 fails on three items of the layout, and on ``levels`` and
``record`` for the reasons given below:

::

    FAIL  electrical   15 of 19 items passed, 498 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
            fail slew/func/SS: 1 pins over; worst rebuffer14201/A 0.3255 ns (at most 0.32)
    FAIL  slack        53 of 54 items passed, 502 s
            fail setup/func/SS: -0.003925 ns (at least 0), pix_in[247] to u_passthru.stage1_reg[247]$_DFF_P_/D;
                 3 of 12300 endpoints miss, by 0.009784 ns in all

- ``pix_rst_n``: setup repair at the clock tree stage removed 2,658 buffers (r4: 1,220 at
  placement), the port buffer of ``pix_rst_n`` among them, so the port now meets the first
  synchronizer stage directly. The port buffers of the reset inputs need keeping.
- ``pix_in[247]``: the path holds a hold buffer of 131 ps at SS (HB4xp67) and two smaller
  ones, which the flow's hold repair put in; sign-off's hold at FF on these endpoints was not
  examined in this pass.
- The one slew is a data net at 0.3255 ns against 0.32 ns.

Sign-off's drc passes on the 410 windows of 2,048 that its run draws, the same draw in
which run t2 found the 5,984 M4.W.3 markers inside stripe 3, so the lengthened via pads
have cleared them at the top as well. The other 1,638 windows were not run. The lvs check
passes.

Run t4 also failed ``levels`` and ``record``. The top's build folder held no run of the
stripe, so ``levels`` found none, and the power and drop counted the stripes as drawing
nothing (24.05 mW in all). That was true of run t3 as well, so its drop of 0.66% left out
the stripes, and the pending row of the top's drop should not have been removed after it.
With the stripe's run ``nae_stripe-r6`` in the folder, partial run ``nae_top-t5`` (power,
ir, levels) counts each stripe at 59.35 mW:

::

    PASS  power        5 of 5 items passed, 192 s
            note: each nae_stripe counts with the 59.35 mW of its own run
    FAIL  ir           0 of 2 items passed, 1052 s
            fail drop/VDD: 2.1729 % (at most 1.6), 15.2 mV at u_stripe1 (255.312, 221.48)
            fail drop/VSS: 2.1701 % (at most 1.6), 15.2 mV at u_stripe0 (107.136, 221.48)
    PASS  levels       1 of 1 items passed, 0 s

The grid derivation of the plan (section Top grid) and the layer-share estimate gave 0.6 to
0.7% for this current, so the estimate reads low by a factor near 3. The worst nodes are the
top row's stripe supply pins, where the current leaves the top's M7 straps through V6. The
``record`` failure compared run t4's figures with those recorded from run t2; the top's
rows are taken out of ``runs/signoff.csv``, so that the next whole run records its own.

The bump feeds that sign-off reads (``signoff/nae_top.power.toml``) still held run r4's
points when runs t4 and t5 ran: they lie on straps of the same nets, up to 6 um from run
r6's. The copy now matches the floorplan (``make check-power-sources``); the drop was not
run again with it.

Own checks on run r6
--------------------

======================= =========================================================== ======
Check                   Result                                                      State
======================= =========================================================== ======
Flat timing             func SS +9.9 / +17.8 ps, func FF +146.8 / +6.1 ps, shift and    met
                        capture SS +239.2 / +17.8 ps, FF +505.0 / +6.1 ps
Group spacing           every group inside its window at SS, TT and FF in shift and   met
                        capture; worst offsets -79.8 / +111.9 ps (group 0, SS)
Shift drop, top         0.35% VDD, 0.49% VSS at 1.25 x 178.6 mW, limit 2.0%          met
Shift drop, stripe      0.14% VDD, 0.08% VSS at 1.25 x 20.7 mW, limit 1.0%           met
Scan shift simulation   0 bits lost in every chain, from each generator state; no    met
                        flop clocked at test entry or exit
Cell shares             SLVT 8.5 / 8.6 / 8.5%, hold buffers 4.15 / 6.49 / 4.31%       met
                        (stripe, top, engine), utilization 62.74%
======================= =========================================================== ======

Group 3 now lies +14.8 ps from its target on average at SS (r3: +117 ps), and group 2
+18.3 ps (r3: +45 ps). The top's hold buffers rose from 5.33% to 6.49% of its cell area,
close to the 7% limit, mostly in HB3 and HB4 cells on the input ports; the flat sessions
read func FF hold +6.1 ps.

Two faults in the flat sessions were found and fixed on the way. OpenROAD's
``with_output_to_variable`` catches nothing that the timer prints, so since flat timing
moved to that timer every clock arrival read as none and the unannotated-driver list was
empty; the first group spacing run on r6 failed on it ("group 0 has no flop"). Reports are
now caught through the timer's own redirection, and an empty one stops the session. In
shift, OpenSTA passes no edge through a clock gate whose test enable is held at 1, so 5,740
gated flops of each stripe had no arrival; the arrivals are now read with ``scan_en`` free,
since the gates' clock arcs are the same. The pin table of the integration notes also
failed once the engine's M9 straps became pins, and now leaves the supply pins out of the
count.

``make physical-checks-cases`` was run again with the changed sessions, and every bad case
failed on its own miss: a tighter period (-167.1 ps), a clock-path slew limit, a missing
session, a moved group target and a stripe clock pin moved to another group. The moved-pin
case's session warns 1651 in OpenROAD's timer, where the layout tool's warned 1647 and
1654, so its allowed warning changed with it.

Hand-off
--------

``make handoff`` built the integrator's set from the r6 layouts: 36 files and a manifest,
which names commit ``d0af2be`` marked as modified, since the layout pictures were being
replaced in the checkout at the time. ``make handoff-checks`` passes: the engine's
abstract has its supply pins on M9 alone, each level's three timing models come from one
corner each and an SDC without a driving cell, and the written constraints agree with the
committed ones at every port within 0.0001 ps. It was not run from a clean checkout.

Rebuild
-------

A run of ``.ci/run`` on a fresh clone of commit ``7fe6e06`` passed 23 of 23 checks in 24
minutes, and its flow rebuilt both levels to routed DEFs byte for byte equal to those that
runs ``nae_stripe-r6`` and ``nae_top-t4`` judged (+10.4 / +10.3 ps and +15.3 / +5.2 ps).
The GDS files differ from run to run only in the write times in their headers.

Not run in this pass
--------------------

- Sign-off's drc on the other 1,638 windows of the top and 145 of the stripe.
- The drop with the r6 bump feeds; a whole top sign-off with the stripe's run in place.
- Release 1.0 and a clean-checkout ``make signoff``.
