Run p1: first placement of the stripe
=====================================

The first full-size pass of the stripe through floorplan, grid, scan and placement, on
the second stripe netlist (41,194 cells, 9,007 flops after scan swap).

- Die 140.0 x 131.8 um, core 137.8 x 129.6 um, standard cells 54% of the core less the
  macros at placement.
- 16 chains stitched.
- Placed WNS -34.4 ps and TNS -124.0 ps. The placement stage then ran no timing repair.

The worst path ended in a lane's value accumulator, through a full adder whose sum output
drove 6.1 fF with a 218 ps slew::

    _59716_/SN (FAx1_ASAP7_75t_L)     6.1 fF   218.1   165.4   591.9
    rebuffer1479/Y (BUFx2_ASAP7_75t_L)                 73.4    665.3
    slack (VIOLATED)                                            -34.4

The cell was never sized, because repair only fixed slew and capacitance limits. We added
``repair_timing -setup`` after a first legal placement (run p2).
