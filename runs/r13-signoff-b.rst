R13 sign-off of revision B
==========================

The whole sign-off command ran on revision B's final layout of R11 with ``--record`` and 8 jobs, in 131 minutes, beside the idle-power checks and a CI rehearsal. It passed 30 checks and failed one, rtl, so the verdict is SIGNOFF FAIL. ``runs/r13/report-excerpt.txt`` holds the check lines as printed, and ``runs/signoff.csv`` the 18 recorded figures of ``santorini_dpd_b``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1853 s
   PASS  equiv        6 of 6 items passed, 724 s
   PASS  ir           2 of 2 items passed, 7832 s
         note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 396 points of power.sources
   FAIL  rtl          4 of 6 items passed, 6685 s
         fail registers: 2521 of 7449 registers' next states differ from the RTL: g_lane[0].u_lane.accumulator_clamped, ...
         fail macros: 88 of 3456 macro inputs differ from the RTL: u_capture.u_tx_bank_3.u_macro/A_ADDR[0], ...
         note: 7265 registers of the RTL have no partner: u_rotparam.u_coef_out.real_part[59], ...
         note: 7265 registers of the final netlist have no partner: g_lane[0].u_lane.address[1][0], ...
   SIGNOFF FAIL santorini_dpd_b (not signed off): 30 passed; failed: rtl; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Revision A (R12)
     - Revision B (R13)
   * - Setup slack, worst (func, slow)
     - +0.400 ns
     - +0.539 ns
   * - Hold slack, worst (func, fast)
     - +0.080 ns
     - +0.079 ns
   * - Static IR drop, worst rail
     - 0.076%
     - 0.133%
   * - Power during the adaptation run
     - 111.0 mW
     - 109.4 mW
   * - Clock latency, skew, clock pin slew
     - 2.09 ns, 0.356 ns, 101.8 ps
     - 2.23 ns, 0.401 ns, 102.3 ps
   * - Die area
     - 5,704,383 um2
     - 5,362,112 um2 (goal at most 5,362,200)
   * - rtl
     - pass
     - fail, 7,265 registers unpaired

The rtl failure is not understood. Revision B's final netlist keeps revision A's register instance names and output net names (``g_lane[0].u_lane.address[1][0]$_DFF_PP0_`` drives ``g_lane[0].u_lane.address[1][0]`` in both), and revision A passes the same check. ``make equivalence-b`` proves revision B's netlist equal to the RTL with scan held off (exit 0, 88 s), and the command's own equiv check, against revision A's frozen synthesized netlist, passes. One difference between the revisions is the order of the instances, since revision B's netlist was written out after scan stitching and read back. A rerun of the rtl check alone at three times the patience gave the same 7,265 unpaired registers. That rerun shared the machine with the end of this run and with other work, and patience does not lengthen the search that pairs these registers, so it did not rule out a time budget. R14 gives the diagnosis. The item stands in ``signoff/pending``.

The project's checks on the R11 layout: scan shift PASS (eight chains of revision A's order), idle power 3.3% (2.63 mW against 78.7 mW, 6,042 s), ``make check_floorplan_b`` PASS at 63.5% with the kept pins and macros equal to revision A's, ``make ir-sources-b`` equal, and ``make equivalence-b`` exit 0.
