Cabochon-NAE interface
======================

The engine has two levels. ``nae_top`` is the block that the SoC instantiates, and
``nae_stripe`` is the hardened partition that ``nae_top`` instantiates eight times as
``u_stripe0`` to ``u_stripe7``. This note gives what is seen at the ports of both. The
arithmetic, the frame layout and the configuration packet are in the specification
(Cabochon-NAE plan, sections Arithmetic and Frames and streams). Every port is
synchronous to the clock named in its row.

Top-level ports
---------------

Core and status
~~~~~~~~~~~~~~~

============== ===== ===== ========== ====================================================
Port           Dir   Width Clock      Meaning
============== ===== ===== ========== ====================================================
clk            in    1     (core)     core clock, 1.475 GHz
rst_n          in    1     async      core reset, active low, synchronized inside
status_error   out   1     clk        sticky error flag, cleared only by a core reset
============== ===== ===== ========== ====================================================

Input streams (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

The three inputs are AXI4-Stream slaves. A transfer happens on a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. Within a frame the three handshakes are
independent, and the engine pairs keys with values inside. A frame's configuration packet
is taken on the same edge as the frame's first key and value beats, also when it aborts
the frame in flight, and after a frame's last key or value beat that input refuses
transfers until the next packet is taken (specification, Errors). The query input raises
``query_tready`` only for a beat that it has seen offered for a cycle, so it takes at most
one beat every other cycle.

================ ===== ===== ===== =======================================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== =======================================================
query_tdata      in    256   clk   one pixel's query, or a configuration packet
query_tvalid     in    1     clk
query_tready     out   1     clk
query_tlast      in    1     clk   last query pixel of a band row, and every packet
query_tuser      in    1     clk   the beat is a configuration packet
key_tdata        in    256   clk   one pixel's key
key_tvalid       in    1     clk
key_tready       out   1     clk
key_tlast        in    1     clk   last key pixel of a band row
key_tuser        in    1     clk   first key pixel of a frame
value_tdata      in    256   clk   one pixel's value
value_tvalid     in    1     clk
value_tready     out   1     clk
value_tlast      in    1     clk   last value pixel of a band row
value_tuser      in    1     clk   first value pixel of a frame
================ ===== ===== ===== =======================================================

Channel ``c`` of head ``h`` of a pixel is the signed byte at bits
``[64*h + 8*c + 7 : 64*h + 8*c]`` of ``tdata``, on all three inputs and on the result.

Result stream (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===== =======================================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== =======================================================
result_tdata     out   256   clk   one result pixel, 32 signed bytes
result_tvalid    out   1     clk
result_tready    in    1     clk
result_tlast     out   1     clk   last result pixel of a band row
result_tuser     out   1     clk   first result pixel of a frame
================ ===== ===== ===== =======================================================

Pixel-bus pass-through
~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ========= =====================================================
Port           Dir   Width Clock     Meaning
============== ===== ===== ========= =====================================================
pix_clk        in    1     (pixel)   pixel-bus clock, 1.2 GHz, asynchronous to ``clk``
pix_rst_n      in    1     async     pixel-bus reset, active low, synchronized inside
pix_in         in    258   pix_clk   south edge
pix_out        out   258   pix_clk   north edge, ``pix_in`` three ``pix_clk`` cycles later
============== ===== ===== ========= =====================================================

Test (east edge)
~~~~~~~~~~~~~~~~

============== ===== ===== ========== ===================================================
Port           Dir   Width Clock      Meaning
============== ===== ===== ========== ===================================================
scan_clk       in    1     (test)     shift reference, four times the shift rate
scan_en        in    1     shift clk  1 in shift
test_mode      in    1     static     1 in shift and capture
scan_in        in    144   shift clk  chain inputs: bits 15:0 the top, then 16 per stripe
scan_out       out   144   shift clk  chain outputs, numbered as ``scan_in``
mbist_start    in    1     clk        starts the memory test (see Memory test below)
mbist_done     out   1     clk        every stripe has finished its memory test
mbist_fail     out   8     clk        bit ``s`` is set when stripe ``s`` found a fault
============== ===== ===== ========== ===================================================

Bits ``16*(s+1)+15 : 16*(s+1)`` of ``scan_in`` and ``scan_out`` belong to stripe ``s``
and are timed against the shift clock of its group (``scan_clk0`` to ``scan_clk3`` for
groups 0 to 3, where group ``g`` holds stripes ``g`` and ``g+4``). Bits 15:0 are timed
against ``scan_clk0``. In ``func`` the engine ignores ``scan_in``, and ``scan_out`` toggles
with the last flop of each chain and carries nothing that the integrator may use.

Stripe ports
------------

Every stripe port is synchronous to the stripe's ``clk``. Inputs are registered at the
pin and outputs come straight from flops.

=============== ===== ===== =================================================================
Port            Dir   Width Meaning
=============== ===== ===== =================================================================
clk             in    1     core clock in ``func``, the group's shift clock in test modes
rst             in    1     synchronous reset, active high
stripe_id       in    3     stripe number, tied at the top
in_valid        in    1     a distribution-bus beat for this stripe
in_kind         in    2     0 query, 1 key and value, 2 configuration, 3 unused
in_data         in    128   beat data
in_query_credit out   1     one query-class buffer beat was freed
in_kv_credit    out   1     one key-and-value buffer beat was freed
out_row_ready   out   1     a finished band row waits in the stripe
out_take        in    1     request for the next result pixel of that row
out_valid       out   1     a result beat
out_last        out   1     second beat of the last pixel of the band row
out_data        out   128   result beat data
scan_en         in    1     shift enable
test_mode       in    1     test mode
scan_in         in    16    chain inputs
scan_out        out   16    chain outputs
mbist_start     in    1     start the memory test
mbist_done      out   1     memory test finished
mbist_fail      out   1     memory test found a fault
=============== ===== ===== =================================================================

Distribution bus
~~~~~~~~~~~~~~~~

Beats reach a stripe in the order in which the ingress sent them. A query pixel is two
beats (bits 127:0 first, then 255:128), a key and value pixel four (key low, key high,
value low, value high), and a configuration packet one (bits 127:0 of the packet). The
stripe counts the beats of each pixel itself, so the bus carries no last-beat flag. The
configuration beat is sent to all eight stripes and uses the query-class buffer.

Each stripe has four beats of query-class buffer and eight of key-and-value buffer. The
ingress keeps a credit count per stripe and class, starting full after reset, and sends a
beat to a set of stripes only when each of them has a credit of that class. A stripe
raises ``in_query_credit`` or ``in_kv_credit`` for one cycle for each beat that leaves its
buffer. A halo pixel is one set of beats sent to both neighboring stripes at once.

Result pull
~~~~~~~~~~~

``out_row_ready`` is high while at least one finished band row waits in the stripe. The
egress raises ``out_take`` for one cycle for each pixel that it wants, and the stripe
answers each request with two beats on ``out_valid`` (bits 127:0 then 255:128) in request
order. The egress never asks for more than the 20 pixels of the row, and never has more
than two requests unanswered. After the second beat of the twentieth pixel (``out_last``)
the row is freed, and ``out_row_ready`` falls if no other row is finished. ``out_data``
and ``out_last`` are zero in every cycle in which ``out_valid`` is low, so the egress
merges the stripes of a column and the chain from the east by OR, without a select.

Handshakes that meet
--------------------

Line-buffer macros
~~~~~~~~~~~~~~~~~~

Each stripe macro has one port. In a cycle where a key and value pixel, a query pixel or a
result pixel must be moved, the read schedule stands still for one cycle and the move has
the macros to itself. The priority among moves that wait in the same cycle is result read,
then key and value write, then query write. Query reads and result writes use each
macro's idle cycles in the schedule and never wait. The order of moves is therefore fixed
by the stripe and is not visible at the engine's ports apart from throughput.

Configuration against the frame in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A legal configuration packet that arrives after the last query of the current frame opens
the next frame, together with that frame's first key and value beats, and is held as
pending in every stripe and in the egress. The previous frame is finished with its own
scales and size, and the new values apply from the new frame's first output row. A legal
packet that arrives before the current frame's last query aborts that frame, as the
specification describes under Abort, and waits at the port until it opens the new frame
with that frame's first key and value beats. An illegal packet is ignored, also while a
frame is in flight or its configuration pending. Key and value beats of a frame are not
accepted before its packet.

Resets against traffic
~~~~~~~~~~~~~~~~~~~~~~

Transfers that complete before a reset takes effect are lost. A core reset loses a frame's
packet together with the frame's first key and value beats, or neither, since they are
taken on one edge, also after an abort. While a domain is in reset, its inputs refuse
transfers (``tready`` low) and its outputs are not valid (``result_tvalid`` low,
``pix_out`` zero). After a test-mode exit this holds from the first edge of each clock on,
and ``result_tvalid`` is low already before it, while ``pix_out`` shows the scan state
until that edge (specification, Test entry and exit). After the reset tail the inputs drop
beats until the next packet and marked key and value beats, which open a new frame
(specification, Realignment). The timing of each reset is in the specification under
Resets.

Memory test
~~~~~~~~~~~

``mbist_start`` is sampled once after each core reset, in the eighth cycle of the reset
tail, while the inputs still refuse transfers (see Resets in the specification). If it is
high then and ``test_mode`` is 0, every stripe runs its memory test and the inputs stay
closed until the next core reset, so a test can never overwrite frame data. When all
stripes have finished, ``mbist_done`` rises and ``mbist_fail`` shows the result, and both
hold until the next core reset. If ``mbist_start`` is low in that cycle, it is ignored
until the next core reset, and ``mbist_done`` stays low.
