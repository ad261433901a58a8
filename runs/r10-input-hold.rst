Hold on the top's inputs
========================

Run r10 rebuilds the top of run r9 with more hold margin on its inputs, to close the miss
that flat timing found at func FF. The layouts are those of commit ``a4faf02``. The stripe
is unchanged: its routed DEF is byte for byte run r9's (``4214dfbc...``).

Cause
-----

On the r9 layouts flat timing (``make flat-timing``) missed hold at func FF by 2.7 ps on
``key_tdata[133]`` into ``u_ingress.u_key_skid.head_data[133]``, where the top's sign-off,
which times the stripes by their models, read +3.9 ps on the same path and +1.1 ps at worst.
Both read the same constraints, whose port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``). The two sessions see different registers:

====================================== =========================================== ===========
Session, func FF                       Reference register of the input budgets     Its clock
====================================== =========================================== ===========
Top's sign-off (stripes as models)     ``u_ingress.u_value_skid.skid_data[224]``   334.0 ps
Flat timing (both netlists)            ``u_stripe4/u_input.kv_width[6]``           323.1 ps
====================================== =========================================== ===========

In the flat session the stripes' registers, the great majority, move the mean, and the
register chosen is clocked 10.9 ps earlier. Every input counted from it arrives 10.9 ps
earlier, and its hold is that much thinner than the top alone can see.

Change
------

The top's flow now repairs hold, at global route and on the routed database, with the
minimum input delays of its core-clock stream inputs, ``result_tready`` and
``mbist_start``, and of the pixel inputs, set 14 ps below what the constraints give
(``input_hold_margin`` and ``input_hold_ports`` in the top's settings, the procedure
``lower_input_hold_budgets`` in the flow's common script). 14 ps is the 10.9 ps gap and
3 ps for the flow's hold margin on routes against the sign-off's extraction. The stages'
reports after repair, the views, the hand-off and the sign-off read the constraints as
written. No constraint or exception changed.

Results
-------

============================= ================================ ================================
Figure                        r9                               r10
============================= ================================ ================================
Top flow, setup / hold        +18.1 / +3.0 ps                  +16.3 / +5.5 ps
Top overflow, last global     650                              632
route (tracks)
Top cell area                 4,525.7 um2                      4,547.6 um2
Top hold buffers              3,321 cells, 5.19%               3,466 cells, 5.77% (limit 7%)
Top SLVT share                10.65%                           10.59%
Flat timing, func FF hold     -2.7 ps (MISS)                   +5.5 ps
Flat timing, func SS          +10.7 / +16.4 ps                 +10.7 / +15.8 ps
Top sign-off, timing group    +12.8 / +1.1 ps (whole run)      +17.5 / +5.8 ps (partial run
                                                               ``--only timing``)
============================= ================================ ================================

The routed top has no router marker, unrouted net or unconnected supply. Its routed DEF
has the hash ``b3c2f16b...``. The partial sign-off of the top (``--only timing``, 30
minutes, most of it in ``clocks``) passed all eight checks of the group: slack,
electrical, clocks, constrained, exceptions, sdc, parasitics and corners. The worst flat
hold at func FF is now a register path, ``u_ingress.u_key_skid.head_valid`` at +5.5 ps.

A second partial sign-off of the top, ``--only slack,placement,routing,power,ir`` with
``--record`` (25 minutes on 4 cores), passed those five checks (drop 1.03% VDD and 1.02%
VSS) and wrote the top's rows of ``runs/signoff.csv``: setup +17.5 ps, hold +5.8 ps, cell
area 4,547.6 um2, wire 601,720 um, 500.1 mW. The other rows are run r9's.

The routing stage's report of slews with the control ports free of their case analysis
lists one pin, ``load_slew12870/A``, at 324.9 ps against 320; the sign-off's
``electrical`` check, which times every mode with its own case analysis, passed. It is
not traced further.

Run r10's whole sign-off runs, flat timing in shift and capture, group spacing and the
other project checks are those of the release 1.1 candidate's run (`Release 1.1
<release-1.1.rst>`_), on the same layouts: both sign-off runs pass with ``--release``,
flat timing passes in every mode, and group spacing misses at SS in group 0.
