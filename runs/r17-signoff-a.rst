R17 whole sign-off of revision A with spare cells
=================================================

The sign-off command ran whole on revision A's layout of R16 trial e, with ``--record`` and 10 cores, from commit d6a735e (``signoff run signoff/santorini_dpd.toml -j 10 --record``), while the project's checks of both revisions (``make -j2 signoff-checks signoff-checks-b``) ran beside it. It took 6,772 s and ended in SIGNOFF PASS: 30 checks passed, and frozen, levels, faults and record had nothing to judge. It renewed revision A's rows of ``runs/signoff.csv``. ``runs/r17/report-excerpt.txt`` holds the verdict lines as printed (``grep`` of the command's output for its PASS, FAIL, N/A, SIGNOFF and figures lines) and the items of the rtl, clocks, ir, mutants and slack checks from its ``report.json``.

The rtl check passed 7 of 7 items on its first reading of the RTL, where R13 to R15 had failed: every register now pairs by name (``runs/r16-names-and-spares.rst``). It proved 100 of 100 outputs, 13,191 of 14,714 registers' next states (the rest rest on its 64 random runs of 20,000 cycles, which found no difference), all 14,710 registers' clocks and resets and all 3,456 macro inputs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - R12 (before R16)
     - R17
   * - Setup slack, worst
     - +0.400 ns
     - +0.528 ns
   * - Hold slack, worst
     - +0.080 ns
     - +0.065 ns
   * - Clock pin slew at typical
     - 101.8 ps
     - 100.6 ps
   * - Port-register skew, adapt_clk, slow
     - 
     - 0.134 ns (at most 0.5)
   * - IR drop, VDD / VSS
     - 0.068% / 0.076%
     - 0.143% / 0.085%
   * - Power of an adaptation run
     - 111.0 mW
     - 113.2 mW
   * - Standard-cell area
     - 2,281,720 um2
     - 2,298,990 um2
   * - Wire length
     - 7,263,410 um
     - 7,371,550 um
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 18 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24

The spare cells add 16,571 um2 of the 17,270 um2 of added cell area, and their gates and 384 tie cells add the wire length. Setup came out 0.128 ns better and hold 0.015 ns lower on the layout built again. The IR drop at VDD doubled to 0.143%, still far under 3%; its worst point moved to a cell at (2247.7, 1115.46) in lane 0.

Revision B's run with ``--record`` followed in the same command line and was stopped at the end of the session, before any of its figures; revision B is not signed off on its new layout.
