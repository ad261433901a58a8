Cabochon-NAE plan
=================

Cabochon-NAE is the neighborhood-attention denoise engine of a security-camera SoC. It
takes the query, key and value tensors of every pixel from the projection stage,
computes 7x7 neighborhood attention in four heads of eight INT8 channels, and returns one
INT8 result pixel per input pixel. It is built in ASAP7 for 1.475 GHz at the slow corner
(SS, 0.63 V, 100 C). The engine has two levels. Eight identical hardened partitions
(``nae_stripe``) each compute one stripe of 20 output columns, and the top (``nae_top``)
feeds and drains them and carries an unrelated 258-bit pass-through bus. The ports are
listed in the Cabochon-NAE interface note.

Throughput and sizing
---------------------

2560x1440 at 30 frames per second is 110.6 Mpixel/s. At 1.475 GHz that leaves 13.34
cycles per pixel, or 213.4 cycles per 16 pixels. A lane spends 4 heads x 49 neighbors =
196 cycles on one pixel. With two lanes in each of eight stripes the engine has 16 lanes
and finishes 16 pixels every 196 cycles when nothing waits. Each stripe also spends one
stalled schedule cycle on every key and value pixel it stores (26 per band row), every
query pixel (20) and every result pixel (20), which gives 1,960 + 66 = 2,026 cycles per
band row, or 202.6 cycles per 16 pixels. The goal is 205, which keeps 4% margin on the
frame rate.

The sizing parameter ``LANES`` of the stripe may be 1 to 3. One lane misses the frame
rate, and a third lane idles one slot in seven because twenty columns do not split into
groups of three, so we start at 2 and keep it unless the first synthesis is far under the
estimate of 38,000 instances per stripe.

Frames and streams
------------------

Frame sizes
~~~~~~~~~~~

A frame is ``W`` columns by ``H`` rows. ``W`` is a multiple of 160 from 160 to 2560, and
``H`` is 7 to 2047. The frame is cut into ``W/160`` vertical bands of 160 columns. Band
``b`` covers columns ``160b`` to ``160b+159``, and stripe ``s`` of that band computes
output columns ``160b+20s`` to ``160b+20s+19``.

Neighborhood
~~~~~~~~~~~~

The neighborhood of output pixel ``(x, y)`` is clamped to the frame, so every pixel
attends to exactly 49 pixels. Its window starts at column ``wx = min(max(x-3, 0), W-7)``
and row ``wy = min(max(y-3, 0), H-7)`` and covers seven columns and seven rows from there.

Stream order
~~~~~~~~~~~~

All three inputs and the result carry one pixel per beat, band after band, and within a
band row after row. The table gives the pixels of one band row.

============= ============================================================ =============
Stream        Columns of band row ``y`` of band ``b``                       Beats
============= ============================================================ =============
query         ``160b`` to ``160b+159``                                      160
key, value    ``max(160b-3, 0)`` to ``min(160b+162, W-1)``                  166, or 163 at
                                                                            one frame edge,
                                                                            160 at two
result        ``160b`` to ``160b+159``                                      160
============= ============================================================ =============

``tlast`` is set on the last beat of every band row on all four streams. ``key_tuser``
and ``value_tuser`` are set on the first key and value beat of a frame, and
``result_tuser`` on the first result beat of a frame. Every frame opens with one
configuration packet on the query stream. The ingress takes a legal packet that opens a
frame on the same edge as a key beat and a value beat, the frame's first pair, so a source
offers each frame's first key and value beats with its packet. None of the three is taken
while it waits for the others.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The packet is one query beat with ``query_tuser`` and ``query_tlast`` set. The ingress
recognizes a packet by ``query_tuser`` alone and does not check its ``query_tlast``.

============ ============== ============================================================
Bits         Field          Meaning
============ ============== ============================================================
15:0         width          ``W`` in pixels
31:16        height         ``H`` in rows
39:32        score_scale    unsigned multiplier of the dot product
47:40        out_scale      unsigned output gain, 128 is unity
255:48       (reserved)     ignored
============ ============== ============================================================

A packet whose width or height is outside the legal range sets ``status_error`` and is
otherwise ignored, also while a frame is in flight or a configuration is pending. It opens
no frame and takes no key or value beat with it.

Lead of keys and values
~~~~~~~~~~~~~~~~~~~~~~~

Output row ``y`` needs key and value rows ``wy`` to ``wy+6``, and each stripe keeps eight
key and value rows and two query rows. The engine therefore takes keys and values ahead
of queries, by up to six band rows at the top of a band (rows 0 to 7 against query
rows 0 and 1) and about three in steady state. The projection stage must allow that lead
on its three outputs, which needs about 30 KB of query buffer on its side (six band rows
of 160 queries of 32 bytes). A source that sends the three streams in lockstep stalls at
the first band row.

Arithmetic
----------

All values are integers. ``>>>`` is an arithmetic shift to the right (rounding toward
minus infinity) and ``>>`` a logical one. For one output pixel, one head and the 49
neighbors ``j`` of its window (in any order, since every step below is independent of
it):

1. Dot product. ``s_j = sum over c of q[c] * k_j[c]``, for the eight signed channels of
   the head. ``s_j`` lies in -130,048 to 131,072 (19 bits signed).
2. Scaled score. ``t_j = (s_j * score_scale) >>> 6`` (20 bits signed).
3. Maximum. ``m = max over j of t_j``.
4. Exponent. ``d_j = m - t_j`` is at least 0. With ``i = d_j >> 4``, ``f = d_j & 15``,
   ``seg = f >> 2`` and ``r = f & 3``, the weight is
   ``e_j = (BASE[seg] - SLOPE[seg] * r) >> i`` for ``i`` below 16, and 0 otherwise. This
   is 2 to the power of ``-d_j/16``, scaled by 32,768, in four linear segments of width 4
   per octave.

   ===== ====== =======
   seg   BASE   SLOPE
   ===== ====== =======
   0     32768  1303
   1     27554  1096
   2     23170  922
   3     19484  775
   ===== ====== =======

5. Exponent sum. ``S = sum over j of e_j`` (unsigned, at most 1,605,632, 21 bits). The
   neighbor with the maximum has ``e = 32,768``, so ``S`` is at least 32,768.
6. Value sums. ``A_c = sum over j of e_j * v_j[c]`` for each channel ``c`` (30 bits
   signed).
7. Reciprocal. ``R = floor(2^30 / S)``, from 668 to 32,768 (16 bits unsigned), one per
   head, shared by its eight channels.
8. Requantization. ``out[c] = sat8((A_c * R * out_scale + 2^36) >>> 37)``, where
   ``sat8`` limits to -128 to 127. ``A_c * R / 2^30`` is the weighted mean of the values,
   and ``out_scale / 128`` the gain, so the result rounds half up.

The reference model (``model/nae_model.sv``) computes exactly these steps, and the
testbench compares every result beat with it.

Errors
------

``status_error`` is set by any of the events below and stays set until a core reset. The
engine goes on as described in each case.

=========================================== ===============================================
Event                                       What the engine does
=========================================== ===============================================
A legal packet before the current frame's   Aborts the frame (below) and starts the new one
last query                                  with this packet
Packet with illegal width or height         Ignores the packet, also in mid-frame or with a
                                            configuration pending. In mid-frame, with edges
                                            counted as under Abort, the key and value inputs
                                            refuse transfers from edge 2, the query input
                                            takes the packet at edge 4 at the earliest, and
                                            all three go on two edges after it is taken.
                                            A source sends no keys or values for such a
                                            frame, since the next legal packet is taken
                                            with the first key and value beats that wait
                                            at the inputs
``tlast`` set where the count does not end  Goes on by its own count, so the beat is taken
a band row, or clear where it does          as if ``tlast`` were right
``key_tuser`` or ``value_tuser`` set on a   Goes on by its own count and takes the beat as
beat that does not open a frame, or clear   data
on a beat that opens a frame (outside
realignment)
=========================================== ===============================================

``status_error`` rises at the edge at which the ingress starts to pass a faulty beat on to
the stripes, at the second edge after an illegal packet reaches the head of the ingress's
query buffer, or when an abort takes effect (``D`` below). Each follows every beat taken
before it on the same input, so the delay depends on the traffic ahead (credits, and for
an aborting packet the aborted frame's own packet if that has not yet been passed on).
With nothing ahead and credits free, it is one edge after a beat's transfer, two after an
illegal packet's, and four after an aborting packet is first offered.

Each input counts its own frame's beats from the configuration. Within a frame the key and
value handshakes are independent, and the ingress pairs the two streams inside, at the
heads of their input buffers. After a frame's last key beat the key input refuses
transfers until the next packet is taken, and the value input likewise, so no key or value
beat of a frame is taken before its packet. The query input looks at every beat for a
cycle before it raises ``query_tready``, so it takes at most one beat every other cycle
and never takes a packet that it has not decoded. After a frame's last query it takes and
drops queries without ``query_tuser``. It holds a legal packet at the port, also one that
aborts a frame, until the packet's pair is offered, and then takes the three beats on one
edge. The ingress never trusts ``tlast`` or ``tuser`` for position, apart from the
realignment below.

Abort
~~~~~

A legal packet offered before the last query of the frame in flight aborts that frame
(the victim). The packet waits at the port until the new frame opens. The ingress drops
the victim's queries still in its query buffer, one a cycle once no query is being passed
on, and the abort takes effect (``D`` below) once the buffer is empty and the victim's own
packet has been passed on. The table counts edges from the first edge at which the packet
is offered.

======================== =================================================================
Edge                     Event
======================== =================================================================
1                        The query input sees the packet. The key and value inputs may
                         still take a beat of the victim at this edge.
2                        The key and value inputs refuse transfers.
3                        The packet is decoded as legal.
4 at the earliest (D)    ``status_error`` rises.
5 at the earliest        The key and value inputs each take and drop the victim's beats
                         without ``tuser``, at most one every other cycle, and hold a beat
                         with ``tuser``. An input whose buffer is full waits for room.
                         After D the only room before the clear comes from a key and value
                         pixel already being passed on to the stripes at D, which frees
                         its entry by D + 3.
D + 3 at the earliest    The clear starts, once the egress has delivered every frame
                         before the victim and the result beats already in its two result
                         registers have been taken. It resets the stripes, the
                         distribution bus, the egress and the ingress counters for 16
                         cycles, as a core reset does, but keeps ``status_error``. The
                         inputs refuse transfers during the clear.
D + 21 at the earliest   The key and value inputs go on dropping the victim's remaining
                         beats. The packet, a marked key beat and a marked value beat are
                         then taken on one edge, as at any frame start.
pair + 2 at the earliest The query input takes the new frame's first query.
======================== =================================================================

From the decode on, the egress delivers every frame before the victim whole, then offers
the result beats already in its two result registers and no more. Until then it goes on
delivering the victim's results. Results of the victim that were not yet offered are
lost. With ``result_tready`` low, the clear waits for the consumer.

After an aborting packet a source may send the victim's remaining key and value beats and
then the new frame's, first pair first. The victim's first pair always went with the
victim's packet. A key or value beat of the new frame may be offered only after the first
edge at which the packet is offered (edge 1), since until then the victim's count is open.
A beat offered earlier can be taken as the victim's, and the new frame then never starts.

Realignment
~~~~~~~~~~~

After a core reset the streams may still be in the middle of a frame. Once the reset tail
is over, the query input takes and drops queries up to a packet, and the key and value
inputs each take and drop beats up to their own first beat with ``tuser`` set. Dropped
beats are taken at most every other cycle. The packet and the two marked beats then wait
and are taken together, as at any frame start, so each stream realigns on its own mark and
the first beats taken are the first pixel of a new frame on every stream. A core reset
loses a frame's packet together with its first pair, or neither. An aborting packet that
is still waiting at a core reset opens its frame after the reset, like any other.

Resets
------

``rst_n`` and ``pix_rst_n`` are asynchronous inputs, each synchronized by two flops into
its own domain. Inside, every reset is synchronous, because ASAP7's scan flops have no
asynchronous reset. In test mode the synchronized resets are held inactive.

============================ ====================================== ===========================
                             Core reset (``rst_n``)                 Pixel reset (``pix_rst_n``)
============================ ====================================== ===========================
Minimum length, clock        8 cycles of ``clk``                    4 cycles of ``pix_clk``
running
What it clears               ingress, distribution bus, stripes,    the three pass-through
                             egress, memory test, configuration,    registers, to zero
                             ``status_error``
What it leaves running       the pass-through                       the whole core
From the pin to the first    at most 3 rising edges of ``clk``      ``pix_out`` is zero at most
refused transfer                                                    3 rising edges of
                                                                    ``pix_clk`` after the pin
From the pin to the result   ``result_tvalid`` is low at most 4     (no handshake)
port going quiet             rising edges of ``clk`` after the pin
Reset tail after release     9 cycles of ``clk`` with the inputs    none
                             closed
============================ ====================================== ===========================

A transfer accepted before the core reset takes effect is lost. The egress takes its
reset one register later than the ingress, so a result beat offered in the first four
edges may still complete, and it is a correct result of the frame in flight. The stripes take their
reset two cycles after the ingress, through one register in the middle channel and one at
the stripe pin, and the nine-cycle tail covers that and the credit counts. These reset
registers, in the egress, in each bus stage and at each stripe's pin, are held set in test
mode and are not on the scan chains, so the first edge after a test-mode exit resets the
egress, the bus and the stripes too. The memory
test request is sampled in the eighth cycle of the tail, so that its answer reaches the
input ready flops before they open (see Test). The two resets are
independent and may overlap in any way.

Stripe
------

Line buffer
~~~~~~~~~~~

Each stripe holds eight ``fakeram_256x64`` macros, one per head for keys and one per head
for values. A word is one head-slice of one pixel (eight INT8 channels, 64 bits). The
line buffer keeps 26 columns (the stripe's 20 and three halo columns on each side) of
eight rows.

============ ============================== =============================================
Words        Key macro ``h``                Value macro ``h``
============ ============================== =============================================
0 to 207     key of row slot ``n``, local   value of row slot ``n``, local column
             column ``l``, at ``26n + l``   ``l``, at ``26n + l``
208 to 247   queries of two band rows, at   results of two band rows, at
             ``208 + 20p + i``              ``208 + 20p + i``
248 to 255   unused                         unused
============ ============================== =============================================

Local column ``l`` runs from 0 to 25, with output column ``i`` of the stripe at ``l =
i + 3``. Row slots follow a running count of stored band rows, so a band row of keys goes
to slot ``count mod 8`` and frame heights that are not a multiple of eight work. ``p`` is
the parity of the band row's running count. A key and value row slot is freed once the
value pass of the last output row that reads it has passed it. At the frame's left and
right edges the missing halo columns are never written and never read.

Read schedule
~~~~~~~~~~~~~

Lane 0 computes pixel ``x`` and lane 1 pixel ``x+1`` of the same row. The schedule runs
in steps of 196 for each pixel pair and advances one step per cycle unless it stands
still. For head ``h``, lane 0 reads its 49 keys from key macro ``h`` in steps ``49h`` to
``49h+48``, taking first the window column that lane 1 does not use. Every key that lane
1 also needs reaches lane 1 through one register, so lane 1 sees those 42 keys one step
later and then reads its own seven keys, of its last window column, in steps ``49h+50``
to ``49h+56``. At that time lane 0 reads key macro ``h+1``, so no macro is read twice in
one step. Each key macro is busy for 56 steps in every 196. At a frame edge, where both
lanes have the same window, lane 0 reads the window column that lane 1 reads itself first
and the pattern is unchanged.

The value pass of a head needs the maximum of all 49 of its scores, so value reads follow
the key pattern 60 steps later on the value macros. That covers the 49 steps of the head
and the eight cycles or fewer that a lane needs from its last key to the final maximum,
with three to spare. Each lane keeps the scores of those 60 steps in a buffer of 64.

Moves that stall
~~~~~~~~~~~~~~~~

A key and value pixel (512 bits, four beats) is written into all eight macros in one
cycle. A query pixel is written into the four key macros, and a result pixel is read from
the four value macros, each in one cycle. In such a cycle the schedule stands still, and
every read already issued goes on through the pipeline. Query reads (each lane's next
pixel, one word per head) and result writes (one word per head as each head finishes) use
cycles in which their macro is idle, so they never stall. A stripe receives about 2.6 key
and value pixels and two query pixels, and sends two result pixels, per 196 steps.

Pipelining
~~~~~~~~~~

Each macro's read data is registered next to the macro before it fans out to both lanes.
In each lane the running maximum, the exponent sum and each value accumulator are
one-cycle loops, and everything else is pipelined. The reciprocal is a restoring division
over 16 cycles, once per head and lane, which the 49 cycles of a head leave room for.

Configuration in the stripe
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration beat reaches every stripe before any key, value or query beat of its
frame. Each stripe holds it as pending, and each part of the stripe (key and value input,
query input, schedule, output) takes it at its own frame boundary, the schedule when the
new frame's first output row starts. The egress does the same.

Clocks and modes
----------------

============== ========= ========== ============ =========================================
Clock          Port      SDC name   Period       Use
============== ========= ========== ============ =========================================
Core           clk       core_clk   677.9 ps     everything but the pass-through
Pixel bus      pix_clk   pix_clk    833.3 ps     pass-through only, asynchronous to core
Scan reference scan_clk  scan_ref   1000 ps      shift clock generator only
Shift clocks   (inside)  scan_clk0  4000 ps      shift and capture, one per group
                         to 3
============== ========= ========== ============ =========================================

Setup uncertainty is 20 ps on the core clock, 25 ps on the pixel clock and 120 ps on the
shift clocks, and hold uncertainty is 8 ps on all of them.

=========== =========== ========= ==================================================
Mode        test_mode   scan_en   Clocks
=========== =========== ========= ==================================================
func        0           0         core and pixel clocks, shift clock generator held
                                  at its start state
shift       1           1         group clocks, staggered
capture     1           0         group clocks, staggered, one pulse each
=========== =========== ========= ==================================================

Shift stagger
~~~~~~~~~~~~~

The stripes form four shift groups by column, group ``g`` holding stripes ``g`` and
``g+4``, and the top's flops and the pass-through belong to group 0. ``scan_clk`` carries
a reference at four times the shift rate. A two-flop Johnson counter (``a`` and ``b``,
next state ``a = not b`` and ``b = a``) turns it into four 250 MHz clocks, ``a``, ``b``,
``not a`` and ``not b`` for groups 0 to 3. From the start state 00, reference pulse
``g+1`` raises the clock of group ``g``, so the groups rise 1.0 ns apart at every corner,
independent of cell delay and duty cycle. Group ``g`` takes its own clock in shift and in
capture, so no clock is switched when ``scan_en`` changes, and a capture cycle pulses the
groups in the order 0 to 3. ``test_mode`` selects between the core clock and the group
clocks, and changes only with the core clock and the reference stopped, in the sequence of
Test entry and exit below.

The counter is off the scan chains, so it has a defined start. It is reset synchronously
to 00 on every reference pulse while ``test_mode`` is 0. The tester must give at least two
``scan_clk`` pulses with ``test_mode`` at 0, stop the reference, and only then raise
``test_mode``. In test mode it starts and stops the reference only after whole multiples
of four pulses, so the counter is always back at 00 when ``scan_en`` changes and when
``test_mode`` falls.

The group clocks are generated clocks of one source, so the timer pairs each launch with
the next edge of the capturing group. A functional path from group 0 into group 3 has
3 ns, and one from group 3 back into group 0 has 1 ns. A scan chain that crossed from an
earlier group into a later one would race, since the later flop would take the new bit.
Every chain therefore stays inside one stripe or inside the top.

Test
----

Every flop is on a scan chain except the reset synchronizer stages, the reset registers of
the egress, the bus stages and the stripes, and the shift clock generator. Each stripe has
sixteen chains and the top has sixteen, none longer than 700 flops. The 774 pass-through
flops take group 0's clock in test mode and fill two top chains of their own. Scan flops
are swapped after the floorplan and stitched by location after the first global
placement. Clock gates sit in a wrapper around the ASAP7 ICG cell with ``scan_en`` on its
test enable, and the synchronized reset opens every clock gate so that no flop misses it.
In test mode the macros are disabled and their read data is forced to zero before the read
registers, so capture sees no unknown value.

Test entry and exit
~~~~~~~~~~~~~~~~~~~

Each clock multiplexer of the clock hub is an AND-OR gate, with the core (or pixel) clock
gated by the inverted select and the group's shift clock gated by the select. As the
select changes, the output rises if the clock it leaves is low and the one it takes is
high. If both are high as the select falls, the core clock's term turns on one inverter
delay after the shift clock's turns off, which can leave a short low pulse. Two of the
four shift clocks are high in every state of the counter (groups 2 and 3 in the start
state), so the core clock cannot rest at one level for both moves. We stop it high as
``test_mode`` rises and low as it falls:

- As ``test_mode`` rises, a group whose shift clock is low sees one falling edge, and a
  group whose shift clock is high stays high, since the shift clock's term turns on before
  the core clock's turns off. This holds in every counter state.
- As ``test_mode`` falls, a group whose shift clock is high sees one falling edge, and the
  others stay low, in every counter state.

No flop therefore takes an edge at entry or exit, and the first shift unloads the
functional state as it was when the core clock stopped. The pixel multiplexer takes group
0's shift clock, which is low in the start state, so ``pix_clk`` may stop at either level
for entry and must stop low for exit. The steps are:

==== ======================= ============== ============= ========= ======= ================
Step ``clk`` and ``pix_clk`` ``scan_clk``   ``rst_n``,    test_mode scan_en Holds at least
                                            ``pix_rst_n``
==== ======================= ============== ============= ========= ======= ================
1    running                 two pulses,    any           0         0       two pulses
                             then stopped
2    stopped, ``clk`` high   stopped        any           0         0       10 ns
3    as in step 2            stopped        low           rises     0       10 ns
4    free                    stopped        low           1         rises   10 ns
test free                    groups of four low           1         pattern two shift cycles
                             pulses
5    stopped low             stopped        low           1         falls   10 ns
6    stopped low             stopped        low           falls     0       10 ns
7    running                 free           low, then     0         0       8 ``clk`` and 4
                                            high                            ``pix_clk``
                                                                            cycles low
==== ======================= ============== ============= ========= ======= ================

Steps 1 to 4 are the entry and steps 5 to 7 the exit. A clock marked free may run or rest at
any level, because no register sees the core or pixel clock while ``test_mode`` is 1. The
10 ns between steps lets ``test_mode``, ``scan_en`` and the stopped clocks settle across
the engine, since none of these moves is timed.

``rst_n`` and ``pix_rst_n`` may fall at any time from step 2 on, but must be low for at
least two shift cycles (eight reference pulses) before step 5. The synchronized resets are
held inactive in test mode, yet both synchronizers, which take group 0's shift clock there,
then hold the reset when ``test_mode`` falls, so the first edge of each clock after the exit
already resets the engine. The reset registers of the egress, the bus stages and the
stripes are held set in test mode and reset their blocks at the same edge (Resets).
Without that, the first edges would run the engine from the scan state. The egress's reset
register also holds ``result_tvalid`` low from the exit, before any edge, while its result
registers still hold the scan state. From the first edge of ``clk`` on, the three
``tready``, ``status_error`` and ``mbist_done`` are low too. ``pix_out`` shows the scan
state until the first edge of ``pix_clk``. The reset is then held as the Resets section requires, and the nine-cycle
reset tail follows its release. ``scan_en`` must be low before step 7, or the flops would
take their scan inputs in place of the reset.

``make test-entry`` runs steps 1 to 7 on the clock hub and the test control from each of
the four counter states at power-up, with ``pix_clk`` stopped high and low for entry, and
fails on any rise of a multiplexer output in entry or exit, any phase shorter than 0.3 ns,
a group clock that rises off its reference pulse in test mode, or a clock edge after the
exit without its reset. ``make test-entry-cases`` breaks one rule at a time (core clock
stopped low for entry or high for exit, pixel clock high for exit, reference running as
``test_mode`` rises, resets lowered only at the exit, no generator start pulses), and each
run must fail. The scan shift simulation follows the same sequence and counts the flops
clocked in entry and exit, which must be none.

Memory test
~~~~~~~~~~~

Each stripe's controller runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) over all 256 words of its eight macros at once, on the core clock,
with data patterns of all zeros and all ones. It reports done and fail to the top, which
gives ``mbist_done`` when all stripes are done and one ``mbist_fail`` bit per stripe.

The test destroys the line buffer, so it only runs when nothing is stored.
``mbist_start`` is sampled in the eighth cycle of the core reset tail, while the inputs are
still closed and the stripes empty. If it is high then and ``test_mode`` is 0, the test
runs, the inputs stay closed, and the result holds until the next core reset. Otherwise
it is ignored until the next core reset.

Floorplan
---------

The outline is about twice as wide as tall. The first estimate was 566 x 278 um, and the
first full pass fixed it at RTL freeze: each stripe is 137.376 x 129.600 um (core
135.216 x 127.440 um), sized so that the routed stripe's standard cells, without fill,
taps or decaps, take 63% of the core less the macros, and the engine is
643.248 x 312.120 um.

The stripes sit in two rows of four, stripes 0 to 3 in the top row and 4 to 7 in the
bottom row, west to east. The bottom row is placed R0 and the top row MX, so each stripe's
north edge faces the middle channel.

=================================== ============ ==========================================
Region                              Size         Contents
=================================== ============ ==========================================
West strip                          about 39 um  query, key and value pins, clk, rst_n,
                                                 ingress, and room for the hold repair
                                                 of the 777 stream inputs
Middle channel                      at most      distribution bus and its register stages,
                                    12 um        clock hub, clock and reset trunks
Channels between stripe columns     at most      clock branches and scan routing; beside
                                    12 um        column 2 the pass-through's registers
North strip                         about 25 um  egress merge, result pins over columns 0
                                                 and 1, ``pix_out`` over column 2
South strip                         about 15 um  ``pix_in``, ``pix_clk``, ``pix_rst_n``
                                                 under column 2
East strip                          about 20 um  test pins, scan clock entry
=================================== ============ ==========================================

The top routes on M1 to M7 and crosses stripes only on M7, which is vertical. The
distribution bus therefore runs horizontally in the middle channel, while every stripe
output rises on M7 over the top-row stripe of its column into the north strip. The
pass-through crosses stripes 6 and 2 on M7 at the same x on both edges.

The group clock multiplexers of the clock hub stand at the west end of the middle channel,
beside the ``clk`` pin, so that the core clock meets them before any long wire and each
group's tree runs out along the channel. The pixel clock's multiplexer stands with them, and
in test mode it takes group 0's shift clock as the group's own multiplexer does. The pixel
tree runs from there out to column 2, which lands the pass-through's flops inside the
group's window.

The pass-through's registers stand in the channels beside column 2: the first in their
bottom quarter, nearest ``pix_in``, the third in their top quarter, nearest ``pix_out``, and
the second in the two quarters between, out of the middle channel, which the distribution
bus fills. The first and third registers so stay within the half of the die of their pins,
and the strips and the middle channel are left to the rest of the top.

Functional pins lie on the stripe's north edge and test
pins on its south edge. The four key macros form a back-to-back pair of columns, two
macros high, west of center, and the four value macros a second pair east of center, so
that every pin edge faces logic rows. The lanes sit between the pairs and spill into the
band along the north edge, which also holds input staging and output buffering. The
memory test lies along the south edge. Macro orientations are R0 and MY only, and every
macro pin edge has at least 8 um of rows in front of it for read registers and hold
buffers.

Spare cells
-----------

Once a level's base layers are committed, a fix or a small change in function is made in
metal alone, from spare cells that the level already carries. They stand in clusters on a
regular grid and are placed and fixed at the floorplan, before the first placement.

- The core is cut into equal cells no wider or taller than the pitch, and a cluster stands
  at the centre of each: 27 um and 5 x 5 points in the stripe, 35 um and 19 x 9 points at
  the top, so that no point of the core is more than 19 um and 25 um from a grid point.
- A point on a macro, its halo or the clock hub takes the nearest free sites instead. At
  the top most points fall on stripes, and a cluster that then lands within 28 um of
  another is left out, which leaves 87 clusters along the strips and channels that hold
  the top's logic.
- Every input of a cluster is tied low by the cluster's own tie cell, every output is left
  open, and the clock pins of the flops and the clock gate are on the same tie net. The
  cells and their tie nets are kept, so no stage removes, sizes or buffers them, and the
  scan stage leaves the spare flops out of the chains.
- The cells are named ``spare_<cluster>_<kind>_<n>`` (``get_cells spare_*``), and the
  floorplan stage lists each with its place in ``build/<level>/spares.csv``, which the
  stage for changes in metal alone reads.

The mix follows the cells that synthesis used most, counted by function in the two
netlists, since a fix most likely touches the same kind of logic.

=================== ========= ========= ==================================================
Cell                Stripe    Top       Reason
=================== ========= ========= ==================================================
INVx1               4         2         most common cell (8,511 in the stripe's netlist),
                                        polarity fixes and delay pairs
BUFx2               2         1         repowering and delay
NAND2x1, NOR2x1     2 each    1 each    general gating, and NOR2 is the top's second most
                                        common gate (1,362)
AO21x1, OA21x2      1 each    1 each    AND-OR and OR-AND forms make up a third of the
                                        stripe's logic (AO32, AO21, OA211) and much of the
                                        top's (OAI22, AO32, AO331)
AO22x1              2         1         the multiplexing gate, since the kit has no
                                        two-input multiplexer; with a spare inverter on
                                        the select it is one
XOR2x2, XNOR2x2     1 each    1 each    adders and compares; the accumulators hold 2,694
                                        full adders and 912 XOR2
SDFHx1              3         1         the design's own flop after the scan swap; flops
                                        are 23% of the stripe's cells and 35% of the top's
ICGx1               1         1         the design's clock gate, for a new gated register
TIELOx1             1         1         ties the cluster's inputs
=================== ========= ========= ==================================================

We size the spares at about 1% of the stripe's standard-cell area and more at the top,
whose control logic (configuration, errors, abort, egress) is where a fix would most likely
land, and whose narrow channels need more clusters to keep every cell within reach.

========== ======== ======= ========== ============ ====================================
Level      Clusters Cells   Area       Share        Reach (``make spare-reach``)
========== ======== ======= ========== ============ ====================================
nae_stripe 25       525     71.1 um2   0.98%        100% of logic cells within 25 um,
                                                    farthest 21.3 um
nae_top    87       1,131   143.3 um2  3.17%        99.77% within 25 um, farthest 28.2 um
                                                    (an output buffer at the north edge)
engine     \-       5,331   712.0 um2  1.14%        \-
========== ======== ======= ========== ============ ====================================

The share is of each level's own standard-cell area without fill, decaps and taps. The
stripe's utilization is 62.92% with the spares and 62.30% without, within a point of 63%.
These figures come from the layouts of the sign-off runs recorded in the run record on
spare cells and the closure with them.

Power
-----

VDD and VSS bumps alternate on a 50 um array over the whole outline. The top's grid is M9
and M8 straps, with vertical M7 straps over the stripes (about 10% of M7) that land on the
stripes' M6 straps, since M6 and M8 are both horizontal and one of the two stripe rows
would otherwise meet no M8 strap. Each stripe's grid is M1 and M2 rails with M5 and M6
straps, and its power pins are the M6 straps. The engine's own supply pins are its M9
straps.

The static drop budget is 3% at 1.25 times the workload power. We split it into 2.0% for
the top and 1.0% for the stripe, since their drops add, so the sign-off limits at the
simulated power are 1.6% and 0.8%. Shift power comes from a simulation that shifts
alternating ones and zeros through every chain, and is held to the same split. A macro
accessed in every cycle counts 3 mW, pro rata.

Top grid
~~~~~~~~

We size the top's grid from the current it carries. The workload draws 499 mW, of which
each stripe takes 59.35 mW, so the engine needs 713 mA at 0.7 V and each stripe 85 mA. The
array holds 12 by 6 bumps, 36 of each net, so a bump carries 19.8 mA on average. The top's
limit of 1.6% is 11.2 mV at the simulated power. The sheet resistances are those of the
extraction rules: 0.401 ohm per square on M7, M8 and M9, 0.38 on M6, 8.2 ohm per cut on V6
and V7 and 6.3 ohm on V8.

The sign-off's drop analysis sees a stripe only through its pins. It draws each M6 pin's
share of the stripe's current at one point, on the stripe's vertical centre line, so the
whole 85 mA of a stripe enters the top's grid along that line. This shapes the grid more
than the layers' resistance does.

- On the centre line each M6 pin carries 3 to 7 mA to its net's nearest M7 strap. A 0.288 um
  pin has 1.3 ohm per um, so 3 mA drops 13 mV over 3.4 um and 1.5 mV over 0.372 um. So the
  M7 straps come in VDD and VSS pairs, 0.2 um apart, that stand astride each stripe
  column's centre line (0.372 um from it), repeating 14 times in the column pitch of
  148.608 um (10.615 um, 10.2% of M7). The stripe outputs that cross a column on M7 take at most 707 of its 2,146
  tracks (column 2, over the pass-through, in run r3), and the straps block 12%.
- Each stripe meets the top at its M6 pins under every M7 strap of its net, through a V6
  array at a 0.078 um cut pitch.
- From the centre line the current spreads sideways in M8 to the M9 straps and along M9 to
  the bumps. M8 and M9 carry only power, so they are as dense as the deck allows: straps of
  1.96 um, VDD and VSS in turn at a 6.0 um pitch, which keeps the 1.0 um spacing that wide
  metal needs, a sheet of 1.23 ohm per square for each net. The sideways path is short only
  where a bump column lies near the centre line, so the bump array stands 9.5 um east of
  centred on the outline, which puts every centre line within 2.1 um of a bump column
  (55.264 um plus multiples of 50 um, against stripe centres at 107.4, 256.0, 404.6 and
  553.2 um).
- Bump pads are 24 um square, and each feeds every M9 strap of its net that lies wholly
  under it, three or four straps over the pad's 24 um.

We measured the effect of each step by running the sign-off's drop analysis again by hand
on the layout before placement, with the stripes at their sign-off power and the top's
24 mW spread over its cells by area. Making M6 and V6 ideal took the drop of run t5's
layout from 2.17% to 0.13%, which located the drop in the pins' run to M7.

================================================ ============= =============
Grid                                             VDD           VSS
================================================ ============= =============
Run r6: M7 pairs interleaved at 10.88 um         2.17%         2.17%
M7 pairs astride the centre lines                1.32%         1.05%
and bump columns on the centre lines             1.02%         1.02%
================================================ ============= =============

An M8 pitch equal to the stripes' M6 pin pitch (4.32 um), so that every pin lies under its
net's M8 strap, gave 1.35% alone and 0.96% with the moved bumps. The gain was small against
M8 straps of a new width next to the wide-metal spacing limit, so it was not kept.

The project's own drop analysis of the top's grid (make grid-drop) runs in the layout tool
and read far lower than the sign-off's on run r6's layout: 0.62%, where sign-off read
2.17%. On the release grid the shift drop check, which runs the same analysis, reads 0.90% /
1.09% at the workload's total power against the sign-off's 1.03% / 1.02% (Static drop of a
scan shift, section Against the sign-off's drop analysis). It serves only to compare grids,
and the sign-off run is the figure that counts (Runs, the table of every flow run).

Budgets
-------

==================================================== ======================================
Path                                                 Budget
==================================================== ======================================
Query, key, value input port to first flop           678 - 270 - 20 = 388 ps
Last flop to result port                             678 - 305 - 20 = 353 ps
Pass-through port to register, register to port      833 - 415 - 25 = 393 ps
Macro clock to registered read data                  218 ps typical view, with 10% derate
Shift group spacing at the flops                     1.0 ns, within 0.15 ns, at the slow,
                                                     typical and fast corners
SLVT share                                           at most 28% of instances
Hold buffers                                         under 7% of cell area
Stripe utilization                                   63% on the routed stripe
Static IR drop                                       1.6% top and 0.8% stripe at the
                                                     simulated power
==================================================== ======================================

Port budgets are counted from the mean clock arrival at the port registers, which must
stay within 5% of the clock's period of that mean (33.9 ps on ``clk``, 41.7 ps on
``pix_clk``), the limit of the sign-off's clock check for ASAP7.

The reference register of the port budgets depends on which registers a session sees. The
top timed alone, with the stripes as models, takes one of its own; timed flat with the
stripes, the engine takes a stripe register, whose clock comes 10.9 ps earlier at the fast
corner on run r9's layouts (record: Hold on the top's inputs). The top's flow therefore
repairs hold on its stream, result-ready and test-start inputs as if their minimum input
delays were 14 ps lower, so that both readings meet hold. The pixel inputs take no margin,
since no stripe has a ``pix_clk`` register and both sessions count them from the same
register.
