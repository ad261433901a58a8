Run p6: kept clock cells
========================

The early sign-off of the top on the placed DEF of run p5 could not read the shift
constraints::

    ERROR sdc   error run: openroad exited with 1: Error: constraints/nae_top.shift.sdc:8:
                empty ports/pins/nets argument.
    [WARNING STA-0363] pin 'u_clock_hub.u_shift_clock_gen.u_phase_drive0/Y' not found.

The synthesized netlist held all four shift clock drivers, but the placed design had
lost the two buffers, ``u_phase_drive0`` and ``u_phase_drive1``. Timing repair at
placement had removed them as ordinary buffers, and the generated clocks of groups 0
and 1 are defined on their outputs. The floorplan stage now marks the shift clock
drivers, the clock muxes and the clock gates as don't-touch as soon as the netlist is
linked.

=============== ============= ============ ============
Level           p5 WNS (ps)   p6 WNS (ps)  p6 TNS (ps)
=============== ============= ============ ============
nae_stripe      +24.6         +22.9        0.0
nae_top         +15.2         -23.3        -313.9
=============== ============= ============ ============

The early sign-off of the top then passed ``sdc``, ``constrained``, ``exceptions`` and
the tap rule in all three modes, 31 of 31 ``sdc`` items. The p5 figures of the top were
taken with two shift clock drivers missing, so p6 is the one that counts.

The top's 49 failing endpoints are 29 bits of the egress's result register, whose
enable comes from ``result_tready`` with its 305 ps input budget and a fan-out of 258
(-16.2 ps), 18 top chain ends at east-edge ``scan_out`` ports (-15.3 ps), and two stripe
``scan_in`` ports (-23.3 ps). The miss is within the -34 ps allowed at placement and
stands in ``signoff/pending``. The result register's enable is the one to fix in the
RTL, with a registered ready at the result port, before the clock tree pass.
