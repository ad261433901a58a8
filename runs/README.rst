Runs
====

Each row is one run of the flow at full size. Slack is setup at the slow corner with 5%
OCV and the SDC's uncertainties, from the placement report, with ideal clocks. Hold,
overflow and DRC come with routing, which no run has reached yet. Area is standard
cells with scan, from the placement report less the macros and, at the top, less the
eight stripes. The top's area of runs p2 and p3 was not kept.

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

Synthesis counts are in `Sizing <sizing.rst>`_, and excerpts of the partial sign-off runs
in `Sign-off excerpts <signoff-excerpts.rst>`_.
