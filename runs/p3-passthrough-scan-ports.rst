Run p3: pass-through scan ports on the pixel clock
==================================================

With the pass-through chains' scan ports timed on ``pix_clk``, the top's worst slack went
from -351.6 to -79.8 ps, and TNS from -2,898 to -1,191 ps.

All 81 failing endpoints are still scan paths in functional mode, between a stripe's scan
pin and an east-edge test port, plus four egress registers within -11.1 ps::

     55 scan_out
      9 u_stripe0/scan_in
     11 u_stripe4/scan_in
      2 u_stripe1/scan_in, u_stripe5/scan_in
      4 u_egress.result_reg (worst -11.1)

The worst path runs from ``u_stripe0/scan_out[2]`` across the die to ``scan_out[18]``:
127 ps inside the stripe model, then nine buffers over about 600 um, against the 387 ps
that the 40% port budget leaves. Stripe 0 is the farthest stripe from the east edge. The
requirement puts the test pins on the east edge and the locked limits give every port
in functional mode 40% of the period, although scan data is ignored while ``scan_en``
is 0.
