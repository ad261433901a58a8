Runs
====

Each row is one run of the flow at full size. Slack is setup at the slow corner with 5%
OCV and the SDC's uncertainties; runs p1 to p6 read it from the placement report with
ideal clocks, and the routed runs from the routing stage's report on extracted wires, with
hold the worst of the slow and fast corners. Overflow is that of the last global route, and
DRC the router's marker count. Area is standard cells with scan, less the macros and, at the
top, less the eight stripes; from run r1 on it leaves out fill, decap and tap cells. The
top's area of runs p2 and p3 was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - nae_stripe
     - placement
     - -34.4
     - -124.0
     - not run
     - not run
     - not run
     - 6,826
     - `First placement <p1-first-placement.rst>`_
   * - p2
     - nae_stripe
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 6,952
     - `Repair at placement <p2-repair-at-placement.rst>`_
   * - p2
     - nae_top
     - placement
     - -351.6
     - -2,898
     - not run
     - not run
     - not run
     - not kept
     - `Repair at placement <p2-repair-at-placement.rst>`_
   * - p3
     - nae_top
     - placement
     - -79.8
     - -1,191
     - not run
     - not run
     - not run
     - not kept
     - `Pass-through scan ports <p3-passthrough-scan-ports.rst>`_
   * - p4
     - nae_stripe
     - placement
     - +23.6
     - 0.0
     - not run
     - not run
     - not run
     - 6,929
     - `Final RTL at placement <p4-final-rtl.rst>`_
   * - p4
     - nae_top
     - placement
     - -102.2
     - -1,738
     - not run
     - not run
     - not run
     - 4,348
     - `Final RTL at placement <p4-final-rtl.rst>`_

   * - p5
     - nae_stripe
     - placement
     - +24.6
     - 0.0
     - not run
     - not run
     - not run
     - 6,940
     - `Scan chain ends <p5-scan-chain-ends.rst>`_
   * - p5
     - nae_top
     - placement
     - +15.2
     - 0.0
     - not run
     - not run
     - not run
     - 4,309
     - `Scan chain ends <p5-scan-chain-ends.rst>`_

   * - p6
     - nae_stripe
     - placement
     - +22.9
     - 0.0
     - not run
     - not run
     - not run
     - 6,931
     - `Kept clock cells <p6-kept-clock-cells.rst>`_
   * - p6
     - nae_top
     - placement
     - -23.3
     - -313.9
     - not run
     - not run
     - not run
     - 4,480
     - `Kept clock cells <p6-kept-clock-cells.rst>`_

   * - r1
     - nae_stripe
     - routed, sign-off
     - +37.1
     - 0.0
     - +7.1
     - 0
     - 0
     - 7,342
     - `First routed stripe <r1-first-route.rst>`_
   * - r2 t1
     - nae_top
     - routed
     - -95.3
     - -9,991
     - +10.5
     - 0
     - 0
     - 5,142 (at global route)
     - `Top clock tree and boundary <r2-top-clock-and-boundary.rst>`_
   * - r2 t3
     - nae_top
     - routed
     - +10.8
     - 0.0
     - +7.4
     - 0
     - 0
     - 4,538 (at global route)
     - `Top clock tree and boundary <r2-top-clock-and-boundary.rst>`_
   * - r2 t6
     - nae_top
     - routed, sign-off
     - -2.1
     - -2.1
     - +5.5
     - 0
     - 0
     - not kept
     - `Top clock tree and boundary <r2-top-clock-and-boundary.rst>`_
   * - r3
     - nae_stripe
     - routed, sign-off
     - +12.4
     - 0.0
     - +10.3
     - 0
     - 0
     - 7,206
     - `RTL freeze <r3-rtl-freeze.rst>`_
   * - r3
     - nae_top
     - routed
     - +0.7
     - 0.0
     - +4.7
     - 0
     - 0
     - 4,509
     - `RTL freeze <r3-rtl-freeze.rst>`_
   * - r4 t3
     - nae_top
     - routed, partial sign-off
     - +0.6
     - 0.0
     - +2.3
     - 587
     - 0
     - 4,436
     - `Closure, first pass <r4-closure-first-pass.rst>`_
   * - r5
     - nae_stripe
     - routed, sign-off
     - +14.0
     - 0.0
     - +10.3
     - not kept
     - 0
     - 7,232
     - `Closure, second pass <r6-closure-second-pass.rst>`_
   * - r5
     - nae_top
     - routed (trial)
     - +15.9
     - 0.0
     - +7.0
     - not kept
     - 60
     - not kept
     - `Closure, second pass <r6-closure-second-pass.rst>`_
   * - r6
     - nae_stripe
     - routed, sign-off
     - +10.4
     - 0.0
     - +10.3
     - 8
     - 0
     - 7,218
     - `Closure, second pass <r6-closure-second-pass.rst>`_
   * - r6 t4
     - nae_top
     - routed, whole sign-off
     - +15.3
     - 0.0
     - +5.2
     - 337
     - 0
     - 4,335
     - `Closure, second pass <r6-closure-second-pass.rst>`_
   * - r7
     - nae_stripe
     - routed, sign-off (same DEF as r6)
     - +10.4
     - 0.0
     - +10.3
     - 8
     - 0
     - 7,218
     - `Closure, third pass <r7-closure-third-pass.rst>`_
   * - r7 t6
     - nae_top
     - routed, partial sign-off
     - +18.4
     - 0.0
     - +2.9
     - 770
     - 0
     - 4,438
     - `Closure, third pass <r7-closure-third-pass.rst>`_
   * - r8 x1
     - nae_top
     - routed, partial sign-off
     - +14.0
     - 0.0
     - +3.3
     - 1,386
     - 0
     - 4,366
     - `Closure, third pass <r7-closure-third-pass.rst>`_
   * - 1.0
     - nae_stripe
     - release build, whole sign-off
     - +10.4
     - 0.0
     - +10.3
     - 8
     - 0
     - 7,218
     - `Release 1.0 <release-1.0.rst>`_
   * - 1.0
     - nae_top
     - release build, whole sign-off
     - +14.0
     - 0.0
     - +3.3
     - 1,386
     - 0
     - 4,366
     - `Release 1.0 <release-1.0.rst>`_
   * - 1.0 rec
     - nae_top
     - release 1.0 layouts, whole sign-off with --record
     - +14.0
     - 0.0
     - +3.3
     - 1,386
     - 0
     - 4,366
     - `Release 1.0.1 <release-1.0.1.rst>`_
   * - 1.0.1
     - nae_stripe
     - release build, whole sign-off with --release
     - +10.4
     - 0.0
     - +10.3
     - 8
     - 0
     - 7,218
     - `Release 1.0.1 <release-1.0.1.rst>`_
   * - 1.0.1
     - nae_top
     - release build, whole sign-off with --release
     - +14.0
     - 0.0
     - +3.3
     - 1,386
     - 0
     - 4,366
     - `Release 1.0.1 <release-1.0.1.rst>`_
   * - drc seeds
     - both
     - release layouts, sign-off drc alone with seeds 1 to 8 (stripe) and 1 (top)
     - not run
     - not run
     - not run
     - not run
     - every run passed; 129 of 182 and 612 of 2,048 windows drawn with the release runs
     - not measured
     - `Release 1.0.1 <release-1.0.1.rst>`_
   * - hm
     - nae_top
     - r3 layouts, models against flat
     - -6.5 (flat func SS, router's timer)
     - not run
     - +9.8 (flat func FF)
     - not run
     - not run
     - not measured
     - `Hand-off models against flat timing <handoff-models.rst>`_
   * - hm2
     - nae_top
     - release 1.0 layouts, models against flat
     - +5.4 (flat func SS, router's timer)
     - not run
     - +10.7 (flat func FF)
     - not run
     - not run
     - not measured
     - `Hand-off models against flat timing <handoff-models.rst>`_
   * - sm
     - nae_stripe
     - release 1.0.1 layouts, models against the stripe's own timing
     - +12.4 (stripe func SS, router's timer)
     - not run
     - +17.6 (stripe func FF)
     - not run
     - not run
     - not measured
     - `Stripe models against the stripe's own timing <stripe-models.rst>`_
   * - r9
     - nae_stripe
     - routed with spare cells, whole sign-off with --record
     - +10.8
     - 0.0
     - +8.8
     - 2
     - 0
     - 7,238
     - `Spare cells and closure <r9-spare-cells.rst>`_
   * - r9
     - nae_top
     - routed with spare cells, whole sign-off with --record
     - +18.1
     - 0.0
     - +3.0
     - 650
     - 0
     - 4,526
     - `Spare cells and closure <r9-spare-cells.rst>`_
   * - r10
     - nae_top
     - routed, hold repaired with 14 ps more on its inputs, partial sign-offs of the timing group and for the record
     - +16.3
     - 0.0
     - +5.5
     - 632
     - 0
     - 4,548
     - `Hold on the top's inputs <r10-input-hold.rst>`_
   * - 1.1
     - nae_stripe
     - release 1.1 candidate's build, whole sign-off with --release (passed)
     - +10.8
     - 0.0
     - +8.8
     - 2
     - 0
     - 7,238
     - `Release 1.1 <release-1.1.rst>`_
   * - 1.1
     - nae_top
     - release 1.1 candidate's build, whole sign-off with --release (passed); group spacing missed
     - +16.3
     - 0.0
     - +5.5
     - 632
     - 0
     - 4,548
     - `Release 1.1 <release-1.1.rst>`_
   * - r11
     - nae_stripe
     - routed from the RTL with the stream pairing, abort and test exit mends
     - +10.1
     - 0.0
     - +8.0
     - 5
     - 0
     - 7,252
     - `Stream pairing, abort and test exit <r11-stream-pairing.rst>`_
   * - r11
     - nae_top
     - routed from the same RTL, with the pixel multiplexer's shift delay (two buffers in the final build); own checks and partial sign-off runs for the record in the working build
     - +9.4
     - 0.0
     - +6.0
     - 332
     - 0
     - 4,659
     - `Stream pairing, abort and test exit <r11-stream-pairing.rst>`_
   * - 1.2 candidate
     - nae_stripe
     - release 1.2 candidate's build, whole sign-off with --release (passed)
     - +10.1
     - 0.0
     - +8.0
     - 5
     - 0
     - 7,252
     - `Release 1.2 <release-1.2.rst>`_
   * - 1.2 candidate
     - nae_top
     - release 1.2 candidate's build, whole sign-off with --release (failed its record of timed endpoints); scan simulations stopped in the chain check
     - +9.4
     - 0.0
     - +6.0
     - 332
     - 0
     - 4,659
     - `Release 1.2 <release-1.2.rst>`_
   * - 1.2
     - nae_stripe
     - release 1.2 build (commit 31d3c20), whole sign-off with --release (passed); layouts as the candidate's
     - +10.1
     - 0.0
     - +8.0
     - 5
     - 0
     - 7,252
     - `Release 1.2 <release-1.2.rst>`_
   * - 1.2
     - nae_top
     - release 1.2 build (commit 31d3c20), whole sign-off with --release (passed) and every project check; layouts as the candidate's
     - +9.4
     - 0.0
     - +6.0
     - 332
     - 0
     - 4,659
     - `Release 1.2 <release-1.2.rst>`_
   * - drc seeds 1.2
     - both
     - release 1.2 layouts (working build), sign-off drc alone with seeds 1 to 12 (stripe) and 1 to 5 (top)
     - not run
     - not run
     - not run
     - not run
     - every run passed; 137 of 182 and 1,171 of 2,080 windows drawn with the release run
     - not measured
     - `Release 1.2 <release-1.2.rst>`_
   * - after 1.2
     - both
     - no flow; bench, coverage, gate simulation and CI of the commits after release 1.2, bench time, unit benches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - `Runs after release 1.2 <after-1.2.rst>`_
   * - r12
     - nae_top
     - routed from the RTL whose ingress holds an aborting packet at the port, same flow and settings as r11; partial sign-off for the record (working build)
     - +3.8
     - 0.0
     - +5.6
     - 646
     - 0
     - 4,812
     - `Aborting packet held at the port <r12-abort-at-port.rst>`_
   * - 803b62c
     - nae_stripe
     - release run of 803b62c, whole sign-off with --release (passed); layout as release 1.2's
     - +10.1
     - 0.0
     - +8.0
     - 5
     - 0
     - 7,252
     - `Aborting packet held at the port <r12-abort-at-port.rst>`_
   * - 803b62c
     - nae_top
     - release run of 803b62c, layout as r12's; sign-off stopped after design (13 bench runs), slack (pix_in setup -19.9 ps, hold -4.7 ps in shift and capture) and electrical (two slews over 320 ps) failed
     - +3.8
     - 0.0
     - +5.6
     - 646
     - 0
     - 4,812
     - `Aborting packet held at the port <r12-abort-at-port.rst>`_
   * - r13 trials
     - nae_top
     - ten trial builds of the pass-through's placement, the pixel shift clock and the slew step (working build), three with partial sign-offs
     - -81.0 to +11.9 where routed
     - not kept
     - not kept
     - 18,664 and 7,659 in the two that stopped at global route; not kept otherwise
     - 0 where routed
     - not measured
     - `Pass-through in the channels beside column 2 <r13-pass-through-channels.rst>`_
   * - r13
     - nae_top
     - pass-through registers in the channels beside column 2, no pixel shift buffers, slew step from 310 ps; partial sign-offs (slack, electrical, clocks; the record)
     - +13.1
     - 0.0
     - +6.3
     - 34
     - 0
     - 4,626
     - `Pass-through in the channels beside column 2 <r13-pass-through-channels.rst>`_
   * - 1.3
     - nae_stripe
     - release 1.3 (commit e8c86af), whole sign-off with --release (passed); layout as release 1.2's
     - +10.1
     - 0.0
     - +8.0
     - 5
     - 0
     - 7,252
     - `Release 1.3 <release-1.3.rst>`_
   * - 1.3
     - nae_top
     - release 1.3 (commit e8c86af), whole sign-off with --release (passed) and every project check; layout as r13's
     - +13.1
     - 0.0
     - +6.3
     - 34
     - 0
     - 4,626
     - `Release 1.3 <release-1.3.rst>`_
   * - hm 1.2
     - nae_top
     - release 1.2 layouts, models against flat
     - +9.6 (flat func SS, router's timer)
     - not run
     - +8.4 (flat func FF)
     - not run
     - not run
     - not measured
     - `Hand-off models against flat timing <handoff-models.rst>`_
   * - trial
     - nae_stripe
     - r9 stripe with a change in metal alone, whole sign-off
     - +28.9 (stage's own session)
     - 0.0
     - -26.7 (stage's own session; sign-off +8.6)
     - not run
     - 0
     - 7,238
     - `Trial change in metal alone <eco-trial.rst>`_
   * - sm2
     - nae_stripe
     - r9 layouts, models against the stripe's own timing
     - +13.1 (stripe func SS, router's timer)
     - not run
     - not read
     - not run
     - not run
     - not measured
     - `Stripe models against the stripe's own timing <stripe-models.rst>`_

Synthesis counts are in `Sizing <sizing.rst>`_, and excerpts of the partial sign-off runs
in `Sign-off excerpts <signoff-excerpts.rst>`_.
