Closure, third pass (r7, r8)
============================

This pass went after the four misses of the whole sign-off run ``nae_top-t4`` and the drop
of ``nae_top-t5``: the top's static drop, setup on ``pix_in``, the port buffer of
``pix_rst_n`` and one slew. Run r7 carried the fixes and was judged by the partial sign-off
run ``nae_top-t6``; run r8 differs from it only in the pixel clock's setup margin, was
judged by the partial run ``nae_top-x1``, and is the layout that the release build makes.
The stripe is unchanged from run r6 (its routed DEF is the same), but its GDS now carries
no time of writing, so it was signed off again as ``nae_stripe-r7`` (SIGNOFF PASS, 29
checks, 43 minutes on 6 cores, the same figures as ``nae_stripe-r6``).

Top drop
--------

Run t5 read 2.17% on VDD and on VSS against 1.6%, worst at the stripe instances of the top
row. The sign-off's current report showed where the current went: every M6 pin of a stripe
drew its share at one node on the stripe's vertical centre line, and from there ran along
the 0.288 um pin to the nearest M7 strap of its net, up to 3.4 um away. We ran the
sign-off's drop analysis again by hand on the same layout, with the same resistances and
feed points, and made layers ideal one at a time:

========================================== =============
Layers made ideal (VDD)                    Drop
========================================== =============
none                                       2.17%
M6                                         0.17%
M6, V6                                     0.13%
M6, V6, M7                                 0.05%
M6, V6, M7, V7, M8                         0.02%
========================================== =============

So the drop was the pins' run to M7, a result of how the analysis models a block rather
than of the layers' widths. The grid changed in two steps, each judged on the layout before
placement with the stripes at 59.35 mW and the top's 24.1 mW spread over its cells:

- M7 straps in VDD and VSS pairs 0.2 um apart, astride each column's centre line, repeating
  14 times in the column pitch (10.584 um): 1.32% VDD, 1.05% VSS. The pins' run to M7 is now
  0.372 um. The rest is the sideways spread of a stripe's current in M8, from the centre
  line to the M9 straps under the nearest bumps.
- The bump array moved 9.5 um east, so that each column of bumps lies within 2.7 um of a
  centre line: 1.02% on both nets.

A third step, M8 at the stripes' pin pitch of 4.32 um so that every pin lies under its
net's M8 strap, read 1.35% alone and 0.96% with the moved bumps. It was not kept: the gain
is small, and its straps of 1.152 um would sit next to the deck's wide-metal spacing limit
without a sign-off DRC run behind them.

Pixel input setup
-----------------

Run t4 missed setup by 3.9 ps on ``pix_in[247]`` and two more bits into the pass-through,
where the flow's routed report read +18.0 ps. The port budgets count from a reference
register near the pixel clock's mean arrival. The flow times the slow and fast corners in
one session and takes the register nearest the mean at both, ``stage1_reg[49]``; the
sign-off runs one corner at a time and takes ``stage3_reg[97]`` at SS. At SS the first
arrives 29 ps before the second, so the input delay of every pixel input started 29 ps
earlier in the flow. The path itself holds 190 ps of hold delay cells, which the fast
corner needs: the capturing register is clocked 91 ps after the reference there.

The flow now repairs ``pix_clk`` with more setup uncertainty than the constraints give,
and the written timing views carry only the constraints. Run r7 took 25 ps more: sign-off
then read +33.5 ps on the pixel inputs, but the repair had made 19.1% of the top's cells
SLVT (r6: 8.6%) and its hold buffers rose to 7.63% of cell area, over the 7% limit. Run r8
takes 10 ps more, and reads +8.2 ps of setup and +6.9 ps of hold in sign-off, with 7.86%
SLVT and 6.45% hold buffers. The same gap exists on the core clock's stream inputs, where
run t6 read +1.1 ps on ``value_tvalid`` against the flow's +18.4 ps; it was not given a
margin of its own.

Port buffer and slews
---------------------

- ``pix_rst_n`` lost its port buffer to setup repair in t4. A first try kept every port
  buffer as a kept cell, but repair also leaves alone any net that meets a kept cell, and
  the ``test_mode`` tree then reached 2.56 ns. Instead, each input port that meets logic
  after a repair gets a buffer again beside the port, and the routing stage reports any that
  remains. In run r7 one port was buffered again at placement, and none later.
- The layout tool's wire estimate leaves out the nets under case analysis, so the repair of
  the control nets with their case analysis lifted saw no wire on them. An ``INVx1`` behind
  ``test_mode`` drove 330 um with no slew shown at placement, and 1.5 ns at global route.
  The control nets are now estimated with the case analysis lifted, both for the repair and
  for the reports. Timing repair at global route then sized the trees' buffers down into
  delay cells (``HB1xp67`` driving 70 um), because nothing is timed on a constant net, so
  the trees' buffers and inverters are kept cells from their repair on. The scan output
  drivers are kept cells too, and are released while the slews are repaired, so the nets
  into them get buffers.
- The routed repair keeps slews 5% under the limit (t4: ``rebuffer14201/A`` at 0.3255 ns).
- A repair of every net at global route, without margin, inserted 6,040 buffers in 4,899
  nets and overflowed the routes (GRT-0116), as in run r5. It was not kept.

Figures
-------

=============================================== ============= ============= =============
Top                                             r6            r7            r8
=============================================== ============= ============= =============
Pixel clock setup uncertainty in the flow       25 ps         50 ps         35 ps
Routed setup / hold (flow)                      +15.3 / +5.2  +18.4 / +2.9  +14.0 / +3.3
Setup / hold (sign-off, all modes)              -3.9 / +6.1   +1.1 / +2.5   +8.2 / +6.9
Worst pixel input setup (sign-off, func, SS)    -3.9          +33.5         +35.2
Slew and port buffers (sign-off)                2 fail        pass          pass
Control-net pins over, ports free (flow)        not recorded  5             0
Static drop VDD / VSS (sign-off)                2.17 / 2.17%  1.03 / 1.02%  not run
SLVT share of the top                           8.6%          19.1%         7.86%
Hold buffers of the top                         6.49%         7.63%         6.45%
Sign-off run                                    t4, t5        t6 (partial)  x1 (partial)
=============================================== ============= ============= =============

The sign-off figures of r6 are from ``nae_top-t4`` and ``nae_top-t5``. Run t6 ran
placement, grid, power, routing, slack, electrical, ir and levels, and passed them all; it
failed slack, electrical and ir only on the pending rows that its results had closed, which
were then removed. Run x1 ran slack and electrical.
