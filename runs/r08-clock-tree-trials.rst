R08 to R10 clock tree: root gates held at the pin
=================================================

The latency report of R05 (``flow/clock_latency.tcl``, slow corner) put 39% of the adapter clock's mean insertion delay of 2.24 ns in the ungated trunk and 37% in the branches below the root gates. The clock tree script places the five root gates at the ``adapt_clk`` pin, but the tree builder and the repairs moved them toward their units again, so the trunk that toggles between runs had 61 buffers and 19.7 mm of wire. Two smaller causes showed too. Branch levels of ``sg13g2_buf_2`` cost about 0.25 ns each, and the sample tree's mean latency ended 0.28 ns after the adapter tree's, because the loop that adds delay buffers at its root judges placement estimates.

Three runs from the clock tree stage on (revision A, 8 threads) tried the fixes:

- R08 sets the root gates FIRM once they are legal at the pin, builds the tree without ``sg13g2_buf_2``, and stops the sample-tree loop 0.3 ns short. Without ``sg13g2_buf_2`` the inferred clock gates drove their registers directly, and the clock pin slew at typical rose to 174 ps, over the sign-off command's limit of 150 ps.
- R09 took ``sg13g2_buf_2`` back. The sample tree, now 0.15 ns ahead of the adapter tree, made the shift mode's hold repair add 810 cells at the ECO.
- R10 keeps only the root gates held at the pin. This is the flow's setting.

.. list-table::
   :header-rows: 1

   * - Figure (after the ECO, project clock report)
     - R06
     - R08
     - R09
     - R10
   * - adapt_clk mean latency, slow
     - 2.240 ns
     - 2.165 ns
     - 2.160 ns
     - 2.158 ns
   * - adapt_clk mean latency, typical
     - 1.417 ns
     - 1.374 ns
     - 1.369 ns
     - 1.368 ns
   * - adapt_clk skew, slow
     - 0.297 ns
     - 0.356 ns
     - 0.342 ns
     - 0.392 ns
   * - adapt_clk skew, typical
     - 0.194 ns
     - 0.238 ns
     - 0.188 ns
     - 0.236 ns
   * - Clock pin slew, typical (limit 150 ps)
     - 105 ps
     - 174 ps
     - 107 ps
     - 107 ps
   * - sample_clk mean latency, slow
     - 2.312 ns
     - 1.912 ns
     - 2.009 ns
     - 2.107 ns
   * - Setup WNS func slow, hold WNS fast
     - +0.147, +0.068 ns
     - +0.192, +0.066 ns
     - +0.113, +0.038 ns
     - +0.139, +0.036 ns
   * - Cells the ECO added
     - 92
     - 629
     - 810
     - 751

Holding the gates at the pin takes 82 ps off the mean latency at the slow corner and shortens the ungated trunk, which is what idle power pays for. The branches below the gates now start at the pin, and the skew at the slow corner grew by 95 ps. The ECO's hold repair pads 689 endpoints that meet hold narrowly, which is most of the 751 cells it adds. Setup and hold are met in every mode and corner.
