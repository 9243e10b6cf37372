R06 gaps behind the capture banks, and the post-route ECO
=========================================================

The slew miss of R05 (``_150018_/Y`` to its single ``nand2_1`` load, 2.77 ns against the Liberty limit of 2.507 ns at the slow corner in both modes) came from placement, not from routing. The capture column stacks its eight banks as facing pairs, and between two pairs the backs of two banks leave a gap of 20 um across the whole 784 um width of the column. Rows ran through those gaps, and the placer filled them: R05 had 226 cells there. A cell in such a gap reaches the pin channel beside it only round the east end of the column, so the one-load net ran about 1.5 mm. The R05 record put the detour at the upper lane bank, which was wrong.

The floorplan script now puts a placement blockage over every gap between two macros that turn their backs to each other, one above the other (two gaps in the capture column, 9.6 to 794.08 um wide, at 452.16 to 472.50 um and 1495.44 to 1515.78 um). The flow was rerun from the floorplan (8 threads). No cell lies in either gap now.

The post-route ECO (``flow/eco.tcl``, ``make eco``) was added as a stage of its own on the routed database. It reads the parasitics that the timing stage extracted for the slow and fast corners (the rules' capacitance 12% high and low), repairs slew and capacitance with 5% margin and hold with 0.02 ns, places only new and resized cells, reroutes the nets whose pins or cells changed, fills again and writes the database, DEF and netlists that the GDS, the views and sign-off read.

.. code-block:: text

   before the ECO (misses.rpt)
   load_slew25318/X                        0.30    0.31   -0.01 (VIOLATED)
   rebuffer12746/X                         0.30    0.30   -0.00 (VIOLATED)
   func_fast  setup    2.394 hold    0.045
   eco: 203 nets touched, 92 cells added

.. list-table::
   :header-rows: 1

   * - Figure (project timing, 8 threads)
     - R05
     - R06 routed
     - R06 after the ECO
   * - Cells in the gaps behind banks
     - 226
     - 0
     - 0
   * - Slew misses, slow corner (sign-off command)
     - 2 pins
     - not run
     - see R10
   * - Capacitance misses, slow corner
     - 0
     - 2
     - 0
   * - Setup WNS, func slow
     - 
     - +0.147 ns
     - +0.147 ns
   * - Hold WNS, func fast
     - 
     - +0.045 ns
     - +0.068 ns
   * - Router violations
     - 0
     - 0
     - 0

The ECO rerouted 203 nets in about a minute; the router's checker found no violation after it. The same script was first tried on the R05 database, where it added 28 hold buffers and resized 6 cells, and routed them clean.
