Aborting packet held at the port
================================

Run r12 lays out the top again from the RTL whose ingress holds an aborting packet at the
query port until its frame's first key and value beats are offered. The stripe's sources
did not change, and its layout is the same file as release 1.2's. The new top layout is
not signed off: its sign-off misses slack on the pixel inputs and two slew limits (Release
run of 803b62c, below).

Cause and change
----------------

The ingress took a packet that came before the last query of the frame in flight on its own
edge, and the new frame's first key and value pair only after the abort's clear. A core
reset between the two emptied the query buffer that held the packet. The key and value
inputs then realigned on that frame's marked pair, held it, and gave it to the next packet,
so the next frame's results were computed over another frame's keys and values while
``status_error`` stayed low. The source had done nothing that the plan forbade.

The query input now raises ``query_tready`` only for a beat that it has seen offered for a
cycle, so it decodes every packet at the port before it takes it. A legal packet in the
middle of a frame is left there. The key and value inputs stop from the edge after the
packet is first seen, the aborted frame's queries still in the buffer are dropped once its
own packet has been passed on, and after the clear the packet is taken on one edge with the
new frame's marked pair, as at any frame start. A core reset in between leaves the packet at
the port, so the frame opens after the reset with its own pair. The separate take of the
pair after an abort and the check state of the query gate are gone. The query input now
takes at most one beat every other cycle. The workload needs one query beat in about 12
cycles, and the bench's sustained rate stays at 202 cycles per 16 pixels.

The plan's Abort table, the illegal packet's row of its Errors table and its Realignment
section give the new edges, and the plan and the integration notes give the one source rule
left around an aborting packet: the key and value streams hold the new frame's beats until
one edge has passed with the packet offered.

Bench
-----

The new run ``abort_reset`` offers an aborting packet and takes a core reset 0 or 5 edges
after its first offer, with the sources not reset (testbench notes, Runs). The aborted
frame is cut, and the next two frames must be complete and right with ``status_error`` low.
The bench's sources now follow the new source rule, and its checks follow the new edges
(the illegal packet in ``malformed``, an abort monitor in every run, and a query input that
never takes beats on two edges in a row).

On the RTL before the change the committed bench fails every run within about 230 cycles,
since that ingress takes queries on successive edges. To see the fault itself we ran
``abort_reset`` on that RTL with a copy of the bench, not committed, in which the query rate
and abort edge checks print notes instead of failing. It failed on the frame after the
reset::

   BENCH NOTE the beat is pixel (0,0) of frame 2 computed over the keys and values of frame 1
   BENCH ERROR cycle 17321: frame 1 pixel (0,0) band 0: expected 0318...c061 last 0 user 1,
      got bddd...cdc5 last 0 user 1
   BENCH FAIL (21 errors)

The first result after the reset is frame z's first pixel computed over frame y's keys and
values, and y's own results are missing. On the new RTL all thirteen runs pass:

================ ================================== ==================================
Run              Before (RTL and bench)             After
================ ================================== ==================================
frames           PASS, 108,404 cycles               PASS, 108,405 cycles
malformed        PASS, 44,258 cycles                PASS, 44,258 cycles
abort            PASS, 169,000 cycles               PASS, 169,022 cycles
abort_reset      (new)                              PASS, 106,927 cycles
query_holdback   PASS, 60,322 cycles                PASS, 61,106 cycles
other eight runs PASS                               PASS, the same cycles
================ ================================== ==================================

The abort monitor read, from the first offer of ``abort``'s last aborting packet:
``status_error`` at edge 4, the first dropped key and value beats at edge 5, the packet and
pair at edge 2,259 after the aborted frame's remaining beats, and the first query two edges
later. These are the plan's earliest edges. The sign-off's bench check of the thirteen runs
in the working build read 56 s in all, over its 40 s. Its mutant check caught 30 of 30 and
18 of 20, and coverage was 99.85% of lines and 99.84% of branches.

Layout
------

The top was synthesized and laid out again from the new RTL in the working build, with the
same flow and settings as run r11.

=================================== ===================== =====================
Figure                              r11 (release 1.2)     r12
=================================== ===================== =====================
Top synthesized cells               17,200                17,307
Top flow, setup / hold              +9.4 / +6.0 ps        +3.8 / +5.6 ps
Top overflow, last global route     332                   646
Top router markers                  0                     0
Top cell area                       4,659.1 um2           4,812.5 um2
Top timed endpoints                 39,833                39,827
Top wire length                     602,671 um            609,136 um
=================================== ===================== =====================

The cell area grew by 3.3%, beyond the record check's 2%, so the top's recorded figures
were written again by a partial sign-off with ``--record`` (size, placement, routing,
constrained; all passed) in commit ``803b62c``.

Release run of 803b62c
----------------------

We cloned ``803b62c`` into an empty folder, with ``build/`` linked to an empty folder, and
ran ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 HANDOFF_RUN_THREADS=8 make signoff`` from
03:14. A first start at 02:05, from a clone in a folder where the sign-off finds no locked
limits to compare, was stopped once the stripe's ``lock`` check read N/A, and none of its
results are used. The routed DEFs and GDS of both levels are byte for byte those of the
working build, and the stripe's those of release 1.2.

- ``flow_stripe`` and ``flow_top`` passed, the top with the hand-off set.
- ``nae_stripe``: ``SIGNOFF PASS`` with ``--release``, 29 checks passed (``record`` 18 of
  18, setup +17.0 ps, hold +7.9 ps). Its ``rtl`` check left 759 of 28,683 compare points
  in the lanes' dot products to 20,000 random cycles, against 167 in release 1.2, with
  other runs on the machine.
- ``nae_top``: we stopped the run at about 05:10, once three checks had failed, to mend the
  first. It had passed lock, size, structure, placement, equiv, parasitics, corners,
  crossings, coverage, grid, bench, rtl, power, macros, gatesim and lvs. The failures::

     FAIL  design       13 of 14 items passed, 48 s
             fail bench/runs: 13 runs (at most 12)
     FAIL  electrical   16 of 19 items passed, 148 s
             fail slew/func/SS: 2 pins over; worst _27059_/C 0.3227 ns (at most 0.32),
               u_stripe2/out_data[7] 0.321 ns (at most 0.32)
     FAIL  slack        47 of 54 items passed, 152 s
             fail setup/func/SS: -0.019899 ns (at least 0), pix_in[126] to
               u_passthru.stage1_reg[126]$_DFF_P_/D; 15 of 12641 endpoints miss
             fail hold/shift/SS: -0.004645 ns (at least 0), pix_in[10] to
               u_passthru.stage1_reg[10]$_DFF_P_/D; 3 of 12780 endpoints miss

  The hold misses are the same at TT and FF (-2.0 and -4.7 ps) and in capture.
- ``make physical-checks`` was stopped unfinished at 06:10, to leave the machine to a CI
  run. Its cell shares and spare reach passed (top SLVT 13.36%, hold buffers 5.76%; 99.67%
  of the top's logic cells within 25 um of a cluster). Its flat timing, in the flow's own
  timer, read func SS +3.1 / +16.7 ps, func FF +133.3 / +5.6 ps, shift SS +227.0 / -5.8 ps
  and shift FF +517.4 / +2.0 ps (setup / hold): it sees the shift hold miss but not the
  pixel setup miss. The capture sessions, group spacing and the checks after them had not
  finished, and none of the project's later checks ran.

The design check allows twelve bench runs. Commit ``6abde9f`` makes the late-maximum frame
the third frame of ``query_holdback``, so the bench has twelve runs, which pass on the
present RTL. A local run of CI on ``6abde9f`` (05:12 to 05:34, fresh clone, empty home
folder) passed 23 of 23 checks, the top's design, bench (50 s), coverage (99.85% of lines,
99.84% of branches) and mutant checks (30 of 30, 18 of 20), and the stripe's (28 of 30, 18
of 20).

Each of these misses has a row in ``signoff/pending``. A partial sign-off of the same top
layout in the working build with ``--only slack,electrical`` read the same figures and
listed every failing item as open under its row. A local run of CI on ``b3d63fc`` (05:35 to
06:02) also passed 23 of 23.

The slack misses are on the pixel inputs into the pass-through's first stage. The sign-off
counts ``pix_in`` from the pixel clock's mean arrival at the port registers, here
``u_passthru.stage3_reg[33]`` at 0.640 ns. The worst path runs 317 ps from the south edge
through eleven buffers and a gate to ``stage1_reg[126]``, whose clock the report gives 84
ps before that mean, 5% OCV included. The routing stage's own report takes the same
budgets from ``u_passthru.stage1_reg[219]`` at 618.8 ps, 20.7 ps before the sign-off's
reference, and reads its worst pixel path (``pix_in[84]``) at +3.8 ps. The two timers thus
disagree on the pixel clock's mean arrival by about as much as the miss, as run r10 found
for the core inputs. The hold misses are on other bits, in shift and capture, where the
pixel inputs count from group 0's mean arrival and the flow does not repair hold. The
routing stage also reported five pins past their slew or load limit, the worst by 4%, two
of which the sign-off fails. Neither has been traced further or mended, and no layout of
the present RTL is signed off.
