R03 clock tree, routing and hand-off views
==========================================

The flow was carried from detailed placement through the clock tree, routing, extraction, the GDS merge and the
hand-off views (``make views``, 8 threads). Synthesis gave 131,673 cells for this run. From a clean build the flow
takes about 11 minutes to the routed and timed layout, of which routing is 5.

Utilization
-----------

The placement of R02 was judged by the placer's own figure, which counts the macros with the cells. By the
specification's definition (cells over the core less the macros) that placement stood at 49.2%, and the clock tree
and repair added 8.8% of the scan netlist's area. The floorplan now projects the final area as the scan netlist plus
10%, which gives a core of 2704.8 x 2079.0 um. The capture pin channels narrow from 80 to 60.5 um so that the
capture column still fits below the north strip at that height.

Routing
-------

The first global route of the smaller core failed with every vertical track closed along each Metal5 strap. The
straps lay on the Metal1 rails, and the grid builder joined each pair by a via array the length of the strap. The
straps now lie midway between rails. A first detailed route then left 1,945 Metal5 spacing markers where the straps'
TopVia1 stacks met the rail stacks, which the move to mid-row also cured.

.. code-block:: text

   GRT-9010 1708 gcell edges exceed the adjusted capacity by 4573 tracks; all have free tracks.
   detailed_route: wall 86 s, 0 violations

Timing
------

Both modes are repaired together at the slow and the fast corner from the clock tree on. The shift mode alone times
the reset pins straight to the registers and the two clocks together for hold. Before that, the shift mode failed
hold by 0.34 ns between the sample and adapter trees, so the sample tree now has six buffers at its root that bring its
mean latency to the adapter tree's. The routed slow corner first missed setup by 0.13 ns on the transmit FIFO read
mux, with the capacitance 12% above the rules' nominal. The repair on extracted wires now aims at 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS fast (ns)
     - Utilization
   * - detailed placement, ideal clocks
     - -0.09
     - -0.67
     - 
     - 
     - 55.0%
   * - clock tree and repair, estimated wires
     - 0.28
     - 0.18
     - 2.26
     - 0.10
     - 57.6%
   * - routed, shift repair at 0.1 ns margin, extracted
     - -0.13
     - 0.21
     - 2.56
     - 0.04
     - 57.9%
   * - routed, repair at 0.3 ns margin, extracted
     - 0.045
     - 0.21
     - 2.56
     - 0.04
     - 57.9%

The shift mode has 1.21 ns of setup and 0.22 ns of hold at the slow corner, and 5.11 and 0.04 ns at the fast one.
Figures are the flow's own timing of each mode and corner in a session of its own, with extracted parasitics.

Clocks
------

.. code-block:: text

   corner slow      registers   min    mean   max    skew   slew max
   adapt_clk        13485       2.104  2.232  2.461  0.356  0.168
   sample_clk       1225        2.177  2.285  2.418  0.241  0.139

Each SRAM clock pin leads the mean latency of the registers at its pins by 0.45 to 0.67 ns at the slow corner. The
largest slew at a register clock pin is 0.108 ns at the typical corner.
