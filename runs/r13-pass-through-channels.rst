Pass-through in the channels beside column 2
=============================================

Run r13 lays out the top again, for the misses of run r12's top in the sign-off: setup on
``pix_in`` into the pass-through's first register (-19.9 ps at func SS, 15 endpoints), hold
on ``pix_in`` in shift and capture (-4.6 ps at SS, -2.0 ps at TT, -4.7 ps at FF) and the
slew limit on two pins (322.7 and 321.0 ps against 320). The RTL and the stripe did not
change, and the stripe's layout is the same file as release 1.2's.

Causes
------

- **Setup on pix_in.** Run r12 placed some first registers in the north strip:
  ``u_passthru.stage1_reg[126]`` stood at y = 288.9 um, 317 ps of buffered wire from its pin
  on the south edge. The floorplan drew a region for the middle register in the middle
  channel, but the scan stage swapped every flop by destroying it and making its scan twin
  anew, which dropped it from its placement group. So that region, and the test-control
  region, held no cell from the scan stage on, in every run so far.
- **The routing stage read that setup as met** (+8.7 ps on that path, +3.0 ps the worst
  pixel input). Read into the flow's timer, the sign-off's parasitics of the same layout
  give -19.95 ps on it, as the sign-off did: the router's extraction reads the long pixel
  wires about 8% faster than the sign-off's (290.5 against 314.4 ps of data path) and the
  pixel tree about 19 ps earlier, which also moves the register that the budgets count
  from (``stage1_reg[219]`` at 618.8 ps against ``stage3_reg[33]`` at 639.5 ps).
- **Hold on pix_in in shift and capture.** There the pixel inputs count from group 0's
  mean, and the pixel multiplexer took group 0's shift clock through two more buffers,
  which put the pass-through's clock after that mean. The sign-off's hold on the pixel
  inputs read 29 ps lower in shift than in func at SS and 11 ps lower at FF, uniformly over
  the 258 endpoints. The flow repairs hold in func alone. Its timer gives a port no credit
  for the clock path that its reference register shares with the capturing flop, so it
  reads shift hold 56.6 ps lower than the sign-off does and cannot repair that mode
  itself. Group spacing on run r12's layout (flat sessions of the release checkout of
  ``803b62c``) had the pass-through's mid arrivals 6.9 to 45.5 ps after group 0's mean at SS
  and 1.3 to 28.4 ps at TT, inside the 150 ps window, so the buffers were no longer needed.
- **Slews.** The routing stage had left ``_27059_/C`` at 318.2 ps and
  ``u_stripe2/out_data[7]`` at 316.9 ps in its own timing; the sign-off read them 1.3 to
  1.4% slower.

Changes
-------

- The scan stage keeps each swapped flop in its group and fails if a region's member count
  changes (``36f7c4d``).
- The pass-through's registers stand in the channels beside column 2: the first in their
  bottom quarter, the third in their top quarter and the second in the two quarters
  between. The test-control region is removed (``d16261a``).
- No delay buffers before the pixel multiplexer's shift input; the routing stage's slew step
  takes wires from 310 ps, reads the control nets with their case analysis lifted, puts the
  buffer beside a driver that is a delay cell, and leaves clock pins (``a904c58``).
- A clock tree buffer whose loads all stand in regions joins the group of the load nearest
  their centre and moves there (``04f180c``).

Trial builds
------------

Each was built with eight threads, in the working build or, for trials 6 and 7, a second
checkout beside it, and judged at global route or at the routing stage, some with a partial
sign-off. They are listed in order. The first build of trial 9 stopped on an error in the new
step's script, mended before the build listed.

=== ==================================================== ==========================================
#   Change                                               Result
=== ==================================================== ==========================================
1   scan stage keeps groups (middle-channel and          global route overflow 18,664 tracks,
    test-control regions now effective)                  worst near the middle channel's east end
2   first and third registers in the bottom and top      routed, setup -81.0 ps: stripes 6 and 2 to
    halves of column 2; 34 ps hold margin on pix_in      ``u_test_ctrl.fail_reg`` held at the east
                                                         end; pix_in -19.1 ps behind hold padding;
                                                         the slew step buffered the clock wires of
                                                         stripes 2 and 6
3   test-control region and the hold margin removed;     global route overflow 7,659: the free
    no pixel shift buffers                               middle register gathered in the middle
                                                         channel
4   middle register held in the column channels          routed, setup -31.9 ps on pix_in: first
                                                         registers crowded into the south strip,
                                                         their clocks 77 ps apart there; stripe 2
                                                         and 6 clock pins over their limit
5   first and middle registers in the same boxes         legalization stopped (overlapping regions)
6   first and third registers in the channel halves,     routed, setup -6.5 ps on ``pix_in[118]``
    middle free
7   first and third in the channels' outer quarters,     routed, setup -10.0 ps on the egress
    middle free
8   middle register in the inner quarters                routed, setup +11.9 ps, hold +7.4 ps;
                                                         partial sign-off: slack met, electrical
                                                         failed on a control net (0.593 ns)
9   slew step reads the control nets                     electrical met; clock check failed: 92 ps
                                                         of clock slew at TT, a third register 55 ps
                                                         from the pixel mean
10  tree buffers join their loads' region                clock slew 64.7 ps at TT, 42.9 ps from the
                                                         mean
11  and move to their loads' centre (run r13)            see below
=== ==================================================== ==========================================

The placer keeps every cell that is not a region's member out of the region, which is why
the strips around the pins filled up in trial 4 and why the clock tree's buffers stood at
the channels' mouths in trials 9 and 10.

Run r13
-------

=================================== ===================== =====================
Figure                              r12                   r13
=================================== ===================== =====================
Top flow, setup / hold              +3.8 / +5.6 ps        +13.1 / +6.3 ps
Top overflow, routing stage         646                   34
Top router markers                  0                     0
Top wire length                     609,136 um            611,776 um
Pixel clocks from their mean, SS    -23.4 to +15.2 ps     -12.2 to +21.1 ps
Pass-through leaf clock slew, TT     not measured          at most 30.9 ps
=================================== ===================== =====================

The pixel figures are the flow's own timing on its own parasitics (mid arrival between early
and late, against the mean of the pixel clock's registers). The stripe's DEF and GDS are
byte for byte release 1.2's.

The scan stage's new region count was seen to fail once: a copy of the stage with the line
that puts the new flop into the old one's group taken out stopped on the r13 floorplan with
``the swap left region passthru_first with 0 cells, from 258``. This was run by hand, and
no target runs it.

In the working build, ``make equiv-routed-top`` proved the routed top of run r13 equal to
the RTL (exit 0).

Release 1.3 signed this layout off (`Release 1.3 <release-1.3.rst>`_).
