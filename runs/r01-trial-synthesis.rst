R01 trial synthesis and the lane count
======================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) against the functional constraints, with inferred clock gates and scan-ready registers kept one to one with the source, once with ``LANES`` = 4 and once with 2. Each unit was also synthesized alone for area.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2, macros included)
   * - ``santorini_dpd``, ``LANES`` = 4
     - 209,791
     - 17,678
     - 4,567,170
   * - ``santorini_dpd``, ``LANES`` = 2
     - 148,498
     - 14,721
     - 3,670,850
   * - ``dpd_lane``, one copy (timed)
     - 29,981
     - 1,901
     - 455,376
   * - ``dpd_rotparam`` (area only)
     - 31,552
     - 4,061
     - 478,117
   * - ``dpd_capture`` (area only)
     - 24,889
     - 3,593
     - 1,576,744
   * - ``dpd_basis`` (area only)
     - 12,701
     - 1,649
     - 489,395
   * - ``dpd_pktctl`` (timed)
     - 3,236
     - 727
     - 57,590

A lane costs about 30,600 cells, because each factor entry needs twelve multiplies for the rotation and four for the projection in every cycle, and the standard-cell library has no full-adder cell. The rest of the block is about 87,000 cells. Three lanes would give about 179,000.

The estimate of about 110,000 cells is not reached at any lane count. ``LANES`` = 2 comes nearest (148,498) and is the only count that fits one level on this machine, whose limit at 130 nm is about 150,000 synthesized cells, so the top now defaults to two lanes. The throughput limit is 600/``LANES`` cycles an update, and at two lanes the schedule of that time gave 156 cycles, which was then reduced (see the run table). Neither padding nor a cut of function was applied.

Not checked in this run: timing after placement, scan insertion (scan-ready registers only).
