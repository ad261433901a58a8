Stream pairing, abort and test exit
===================================

Run r11 lays out both levels again from the RTL that mends the ingress, the abort and the
test exit, with the group spacing fix at the top and the first real use of the routing
stage's halfway slew buffer. The final layouts are those of the release 1.2
candidate, commit ``51da819``, and of release 1.2 itself, commit ``31d3c20``.

Causes and changes
------------------

Seven faults were shown at the ports of ``nae_top`` under input the specification allowed.
The new bench runs ``realign`` and ``abort`` and the test-mode passes of ``passthru``
fail on the RTL before the change and pass after it (testbench notes, Runs).

- Keys and values slipped apart across a core reset, because the key and value input
  buffers took their beats with separate readies and the reset emptied them unevenly, and
  realignment looked at ``key_tuser`` alone. Each of the two inputs now realigns on its own
  ``tuser``.
- A reset or an abort could remove a frame's packet and not its first key and value pair,
  and realignment then gave the next packet another frame's keys and values. The three
  inputs now hold ``tready`` low between frames and watch the offered beats; a legal packet
  is taken on the same edge as the first key and value beats of its frame.
- Key and value beats of the next frame were taken before its packet. Each input now counts
  its frame's beats from the configuration and closes after the last one.
- Pairs taken after an aborting packet were forwarded as the aborted frame's, so a new frame
  whose first pair came at once was lost and never started. An aborting packet now closes
  all three inputs on its edge, and the rest of the aborted frame's keys and values are
  dropped at the inputs.
- The abort's clear cut the last rows of a complete frame still in the stripes. The egress
  now reports idle only when the frames before the aborted one are out.
- After test exit the egress, the bus stages and the stripes ran one or two edges from the
  scan state, because their reset registers were scan flops. These registers are now held
  set in test mode and left off the scan chains, and the egress keeps ``result_tvalid`` low
  while its register is set.
- The top's input hold margin no longer applies to ``pix_in``, whose reference register is
  the same in the top's own timing and in whole-engine timing.

Group spacing missed at SS on the release 1.1 candidate: the pass-through and the pixel reset
synchronizer, on the pixel tree, came up to 162.9 ps before group 0's mean, which the deeper
trees of stripes 0 and 4 set. The pixel multiplexer's test input now takes two more
buffers (``pixel_shift_delay_buffers``).

Runs
----

The first build of the new RTL routed with 9 pins over their slew limits after both repair
passes (the worst ``scan_driver_11/A`` at 369.5 ps, then ``u_stripe2/out_data[3]`` at
368.1 ps, against 320). The halfway buffer step then stopped on its first pin, since the scan
output driver is a kept cell, and it would have skipped the stripe outputs, which are not
inputs. The step now releases a kept load while it inserts the buffer, and splits a slow
output's whole wire.

The second build, with the pixel buffers, stopped at global route with setup at -536.7 ps.
After clock tree synthesis the worst path ran from the packet registers at the port,
through the legality check and the band count, into the key and value input states::

   u_ingress.seen_width[6]$_DFFE_PP_/CLK ... u_ingress.u_value_count.state_reg[0]$_DFFE_PP_/D
   6_CTS: wns -27.9 ps, tns -222.8 ps

and repair at global route left a 1,279 ps slew on the way from stripe 2 to the egress. The
decode is now registered, and the third build closed the flow with three pixel buffers
(+8.9 / +6.0 ps) and passed group spacing, flat timing and the stripe pin check. The
sign-off's slack check of that layout (a partial run for the record) then missed hold at
FF in shift and capture by 0.5 ps::

   fail hold/shift/FF: -0.000478 ns (at least 0), pix_in[237] to u_passthru.stage1_reg[237]$_DFF_P_/D

In those modes the pixel inputs are counted from group 0's mean arrival, and the three
buffers had put the pass-through's clock about 110 ps after it at FF, while ``pix_in`` no
longer takes the input margin that had covered it. The flow repairs hold in func alone.
The fourth build has two buffers, which leaves the pass-through inside the window with
about 12 ps more hold at FF:

==================================== ======================== ========================
Figure                               r10 (top), r9 (stripe)   r11
==================================== ======================== ========================
Stripe flow, setup / hold            +10.8 / +8.8 ps          +10.1 / +8.0 ps
Top flow, setup / hold               +16.3 / +5.5 ps          +9.4 / +6.0 ps
Top overflow, last global route      632                      332
Stripe cells after scan (floorplan)  6,617.5 um2              6,680.2 um2
Stripe die                           136.512 x 129.600 um     136.944 x 129.600 um
Engine die                           639.792 x 312.120 um     641.520 x 312.120 um
Top cell area                        4,547.6 um2              4,659.1 um2
Top hold buffers                     5.77%                    5.83%
Stripe utilization                   62.92%                   62.73%
Group 0 at SS, shift                 -162.9 to +84.4 ps,      -95.5 to +92.3 ps, 0 out
                                     358 flops out
Flat func SS, setup / hold           +10.7 / +15.8 ps         +3.9 / +17.4 ps
Flat func FF, setup / hold           +154.1 / +5.5 ps         +146.3 / +6.0 ps
Sign-off setup / hold, top (partial) +17.5 / +5.8 ps          +4.1 / +6.0 ps
==================================== ======================== ========================

The top's sign-off setup figure is on ``key_tdata[248]`` into the key input buffer at SS
(+4.1 ps), from the partial sign-off run that wrote the recorded figures. The stripe's core
grew by one step, which moved the top's bump array by 0.864 um; the committed bump feeds
were written again. The halfway step found no wire in the third build
(``SLEW FIX: 0 wires``), since the second repair pass left none, so its insertion and
incremental route are still untried on a finished run. Every group is within its window at
SS, TT and FF in shift and capture; group 3 is the nearest to its edge at SS (-118.1 ps).
The figures of the fourth build are from the working build.
