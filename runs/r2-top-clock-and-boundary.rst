Run r2: the top's clock tree and the stripe boundary
====================================================

The first routed tops (trials t1 to t3 below, each a full run of ``make route-nae_top``) showed
that the top's clock tree sets most of its timing. Every port budget counts from the mean
register arrival, and with 5% OCV a tree of latency L costs about 0.1 L of setup at the slow
corner and of hold at the fast one on every port path, because the outside launch and the
register's clock share no common path. The tree also balances the top's registers with the
stripes' registers, which sit about 260 ps (slow corner) behind each stripe's clock pin.

======= ================================================ ============ ============ ===========
Trial   Change                                           Top latency  Routed WNS   Hold buffers
                                                         (SS, ps)     (ps)         (area)
======= ================================================ ============ ============ ===========
t1      first tree; multiplexers where placement put     805          -95.3        20.2%
        them, 70 to 250 um from the ``clk`` pin
t2      multiplexers held beside ``clk`` at the west     612          not routed   7.1% (tree)
        end of the middle channel
t3      tree evened out on its global routes, hold       636          +10.8        6.2%
        repaired from global route on, delay cells
        allowed, top hold margin 5 ps, clock wires on
        M4 to M7
======= ================================================ ============ ============ ===========

In t1, 310 ps of the latency lay ahead of the multiplexers, on BUFx4f stages along the long
wire from the west-edge ``clk`` pin to a hub in the middle of the channel, and the tree then
added delay in front of every group to keep the top's registers level with the stripes'. Hold
repair at the fast corner then put up to twelve buffers on each stripe output into the egress
(0.1 L at FF is about 40 ps, but the buffers are 2.7 times slower at SS), and setup failed by
95 ps on the same paths. Hold repair at the tree stage, on wires estimated from placement,
added buffers for skew that the global routes then removed; those buffers were never taken
out again.

In t2 the global route made the registers' arrivals spread from 682 to 758 ps, which the
flow now evens out with ``repair_clock_tree`` before repair at global route.

Later trials:

- t4: the M9 strap pairs are placed under a centred bump array (the first bump column was
  10.6 um west of centre, which left the east stripes 59 um from the last column and read
  2.4% of shift IR drop against the 2.0% limit). Routed WNS +5.7 ps, hold +5.8 ps.
- t5 and t6: the functional false paths on the scan ports became setup-only, to keep the
  hold repair that shift needs. The first global route then overflowed at the east end of the
  middle channel over column 2, where the pass-through's middle register had gathered toward
  its chains' east-edge ports; a region now spreads that register along the channel. Routed
  WNS -2.1 ps, hold +5.5 ps, no router marker.

The whole sign-off of t6 (``nae_top-t1``) then failed setup by 39.7 ps on stripe ``out_valid``
into the egress stages, where the valid selected 128 data bits; test-mode hold by up to 348 ps
on the scan ports of stripe groups 1 to 3, whose registers the top cannot see through the
stripe models; 57 slew violations of up to 2.5 ns on ``test_mode`` and its fanout, a net that
no repair had buffered after the multiplexers moved; and the port capacitance of three stripe
outputs. The fixes were an RTL change (stripe results are zero while not valid, and the egress
merges them by OR), a virtual clock for the scan ports of groups 1 to 3, ``repair_design
-case_ports`` behind the tree and in routed repair, and a BUFx4f on each stripe output.

Trials after the first top sign-off, none of which was kept except where said:

- t9: ``repair_design -case_ports`` at global route put 7,020 buffers into 5,717 nets, and the
  second global route overflowed by 420 tracks at the east end of the middle channel over
  column 2. The call now stands at the tree stage alone.
- t10: with the west strip at 30.24 um, hold repair at global route left 46.4 ps unrepaired on
  the stream inputs, reporting the rows beside the ingress packed. The strip grew to 38.88 um,
  which is the layout of run r3 (kept).
- t12 and t13: delay cells on the shift input of each group's multiplexer, sized at the tree
  stage (t12) or at global route (t13) from the difference between functional and shift
  arrival there. Each group got one cell or none, which cannot make up group 3's 117 ps, and
  the top's setup then read -31.2 ps after routed repair (t12) and -99.6 ps at global route
  (t13), on stripe 2 into egress stage 2.
- t15: a BUFx4f in front of the ten multiplexer selects on ``test_mode``, for the slew miss.
  Setup read -160.5 ps at global route on the same stripe 2 paths, and the trial was stopped
  there, so its effect on routed setup is not known.

Since placement is redrawn in every trial, these figures mix the change with the variation
between draws, which reached tens of ps on the stripe 2 paths between otherwise equal runs.
