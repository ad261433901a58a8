Run p5: scan chain ends
=======================

Run p4 left the top at -102.2 ps, every failing endpoint a functional-mode scan path
between a stripe's scan pin and an east-edge test port. Reading the paths showed two
causes.

- Inside the stripe, the last flop of each chain already sat within about 10 um of its
  pin, but the pin hung on that flop's functional output net, with up to seven
  functional loads. The stripe's own 251 ps budget left repair no reason to drive it
  well, so it stayed behind weak INVx1 pairs: 177 ps from the clock pin to
  ``scan_out[5]``.
- At the top, stripe 0's test ports sat low in the upper half of the east edge while its
  chains leave through the north strip, which added about 120 um of wire to the longest
  run. Stripe 4 had the same problem mirrored.

The scan stage now drives each chain output through a BUFx4f of its own, placed at the
last flop and kept from resizing, and the top's floorplan orders the east-edge scan
ports so that the western stripes take the ports nearest their strip. Each change alone
left the top at -66.4 ps (buffer) and -82.0 ps (port order), measured on the same
netlists in a separate build.

=============== ============= ============ =============
Level           p4 WNS (ps)   p5 WNS (ps)  p5 TNS (ps)
=============== ============= ============ =============
nae_stripe      +23.6         +24.6        0.0
nae_top         -102.2        +15.2        0.0
=============== ============= ============ =============

The worst top endpoint is now functional, ``u_ingress.packet_legal``, and the worst scan
port paths have about 17 ps to spare. In the separate build the stripe's hold at placement,
with ideal clocks, read -9.4 ps, which hold repair after the clock tree is meant to fix. The floorplan
check had to follow chains through the kit's clock inverters, which repair now puts on
some chains.
