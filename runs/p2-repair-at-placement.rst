Run p2: timing repair at placement, and the top's first placement
================================================================

Placement now legalizes once, repairs setup with a 5 ps margin, and legalizes again.
The top's wire model became M6 (``set_wire_rc -signal -layer M6``), since its nets are
long and leave the rows for M4 to M7.

================ ============= ============
Level            WNS (ps)      TNS (ps)
================ ============= ============
nae_stripe, p1   -34.4         -124.0
nae_stripe, p2   0.0           0.0
nae_top, p2      -351.6        -2,898
================ ============= ============

At the top every failing endpoint was a scan port in functional mode. The worst two were
the pass-through chains::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_passthru.stage2_reg[256]$_DFF_P_ (... clocked by pix_clk)
                      0.0 39996.1 39996.1   clock core_clk (rise edge)
                      0.0 39998.4 39998.4   clock pix_clk (rise edge)
                                   -320.2   slack (VIOLATED)

Top chains 0 and 1 hold only pass-through flops, which run on ``pix_clk`` in functional
mode, but the SDC timed their scan ports on ``core_clk``. The timer then paired the two
asynchronous clocks at their worst alignment. The fix was to time those four ports on
``pix_clk`` (run p3).
