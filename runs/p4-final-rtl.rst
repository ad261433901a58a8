Run p4: final RTL of this pass at placement
===========================================

Both levels from the committed RTL, the same flow as p3.

=============== ============= ============ ==================================
Level           WNS (ps)      TNS (ps)     Worst endpoint
=============== ============= ============ ==================================
nae_stripe      +23.6         0.0          inside a lane
nae_top         -102.2        -1,738       ``u_stripe0/scan_out[5]`` to a port
=============== ============= ============ ==================================

- Stripe 140.4 x 133.9 um, top 646.7 x 320.8 um, against the plan's first estimates of
  120 x 113 um and 566 x 278 um. The outline is fixed at RTL freeze, not here.
- Stripe chains up to 583 flops, top chains 327 to 387, 16 each.
- The stripe's clock-to-``scan_out`` arc grew from 127 to 177 ps with the new netlist,
  which moved the top's worst slack from -79.8 to -102.2 ps. Functional paths at the top
  are within -12 ps.
- The miss stands in ``signoff/pending``. It is the functional-mode timing of scan paths
  that cross the die, and the next step is to put each stripe's scan pins at the end of
  its south edge nearest the east edge, with the chain ends beside them.
