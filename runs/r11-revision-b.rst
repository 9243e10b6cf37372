R11 revision B on the shorter outline
=====================================

Revision B was laid out by the same scripts as revision A (``make eco_b``, 6 threads), from revision A's netlist after scan stitching and with the die given as 2724.0 x 1968.47 um. Macros, the west, east and south pins and the north pins' x positions come from revision A's outline, so the floorplan script places them exactly where revision A has them.

A first attempt renamed every tie cell, because the floorplan script gave each constant load a new tie cell although the stitched netlist already has one for each load. The script now keeps the tie cells of a netlist that has no shared one, and revision B keeps revision A's names.

.. code-block:: text

   utilization 63.5% (2274916 um2 of cells over 3582101 um2)
   scan chains 8, lengths [1838, 1838, 1839, 1839, 1839, 1839, 1839, 1839]
   floorplan check: PASS
   compare-revisions: pins west 68, east 18, south 72, north 68, 12 macros compared,
     die height 2094.12 um in A, 1968.47 um in B, 0 differences: PASS

.. list-table::
   :header-rows: 1

   * - Figure (project timing after the ECO)
     - Revision A (R10)
     - Revision B (R11)
   * - Utilization
     - 58.1%
     - 63.5%
   * - Setup WNS, func slow
     - +0.139 ns
     - +0.211 ns
   * - Hold WNS, fast
     - +0.036 ns
     - +0.067 ns
   * - Cells after the ECO (fill and macros aside)
     - 152,470
     - 153,637
   * - adapt_clk mean latency and skew, slow
     - 2.158 ns, 0.392 ns
     - 2.226 ns, 0.490 ns
   * - Capacitance misses before the ECO, after it
     - 4, 0
     - 3, 0
   * - Router violations, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The upper lane bank ends 1.98 um below revision B's north edge and 5.58 um above its core, in the core inset, where revision A put it. The shorter core packs the same logic 5.4 points denser, and the ECO added 725 cells, most of them hold padding.
