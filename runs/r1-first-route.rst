Run r1: first routed stripe and its whole sign-off
===================================================

The stripe of run p6 went through the new clock tree, global route and detailed route stages
(``flow/6_cts.tcl`` to ``flow/8_route.tcl``), with setup and hold repaired at the slow and fast
corners together, fillers, and the GDS merge. The router finished with no marker, and the
whole sign-off ran on the result in 37 minutes on 6 cores.

=================== ============ ================================================
Stage               WNS (ps)     Note
=================== ============ ================================================
placement           +22.9        run p6
clock tree          +17.4        latency 289 to 303 ps, skew 14 ps, 3,433 hold buffers
global route        +28.7        overflow on 1 gcell edge, cleared
detailed route      +37.1        hold +7.1 ps, 0 router markers
sign-off            +40.3        hold +3.8 ps; 25 checks pass
=================== ============ ================================================

Sign-off failed three checks::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": in_last
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, out_take
    ERROR record       error run: runs/signoff.csv has no row for nae_stripe: run once with --record, and commit it

``in_last`` was read by nothing, because the stripe counts the beats of a pixel itself. The
bus's last-beat flag is removed from the ingress, the bus stages and the stripe, rather than
listed as allowed. Placement now calls ``buffer_ports`` before design repair, so that every
switching port meets a buffer. The next whole run is made with ``--record``.

The routed stripe read 58.4% utilization (standard cells without fill, taps or decaps over
the core less the macros), against the specification's 63%. The floorplan's sizing factor went
from 0.54 to 0.575, which shrinks the core from 138.24 x 131.76 to 135.216 x 127.44 um; the
next route read 63.9%.

Not run in r1: flat timing, the scan shift simulation, the group spacing and the shift IR
drop, which the project's own scripts cover.
