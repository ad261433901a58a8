Run r3: the layouts at RTL freeze
=================================

Run r3 is the first pass in which both levels went from the frozen RTL to GDS with the flow
as committed at RTL freeze, and the whole sign-off ran on each: ``nae_stripe-r3`` and
``nae_top-t2`` (``--record``, figures in ``runs/signoff.csv``).

The RTL is frozen at commit ``affe123``, with the outline below: a stripe of 137.376 x
129.600 um whose routed standard cells take 7,205.9 um2, and an engine of 643.248 x
312.120 um. An RTL change after it needs a reason from a report, a review or a failing test.

The stripe
----------

The stripe signs off::

    SIGNOFF PASS nae_stripe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================= ===================== ===================================
Figure                                  Value                 Source
======================================= ===================== ===================================
Setup slack, worst mode and corner      +12.0 ps              sign-off ``slack``
Hold slack, worst mode and corner       +10.1 ps              sign-off ``slack``
Standard-cell area (no fill or taps)    7,205.9 um2           sign-off figure ``cell_area_um2``
Utilization (cells over core less       62.0%                 ``make cell-shares``
macros)
SLVT share of instances                 9.8%                  ``make cell-shares``
Hold buffers' share of cell area        3.95%                 ``make cell-shares``
Power of the workload                   59.6 mW               sign-off ``power``
Core and die                            135.216 x 127.440,    floorplan
                                        137.376 x 129.600 um
======================================= ===================== ===================================

Compared with run r1, the stripe lost ``in_last``, buffers every port, clears its result
beat register when idle, and has a 5% smaller core.

The top
-------

The top's die is 643.248 x 312.120 um: the west strip grew from 30.24 to 38.88 um, because
the hold repair of the 777 stream input ports had no room beside the ingress (trial t10 of run
r2 left 46 ps of hold unrepaired there, with the rows packed). The stripes' clock
multiplexers and the pixel clock's multiplexer stand together beside ``clk``; with the pixel
multiplexer beside ``pix_clk`` instead (trials t4 to t9), the pass-through's shift clock came
210 ps after the rest of group 0, which failed the pass-through ports' hold in test mode by up to
233 ps and the group spacing of group 0.

The flow's own report of the routed top reads setup +0.7 ps and hold +4.7 ps at both corners,
with no router marker. The sign-off's figures and misses are in the README's table and in
``signoff/pending``.
