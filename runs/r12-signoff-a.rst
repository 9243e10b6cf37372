R12 sign-off of revision A
==========================

The whole sign-off command ran on revision A's final layout of R10 (commit 9269bb8: the root gates held at the clock pin, the gaps behind the capture banks blocked, the post-route ECO) with ``--record`` and 10 jobs, in 109 minutes. It ended in SIGNOFF PASS, with 30 checks passed and frozen, levels, faults and record not applicable. ``runs/signoff.csv`` holds the 18 recorded figures, and ``runs/r12/report-excerpt.txt`` the check lines as printed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 674 s
   PASS  slack        39 of 39 items passed, 691 s
   PASS  clocks       16 of 16 items passed, 1262 s
   PASS  lvs          11 of 11 items passed, 3003 s
   PASS  drc          3 of 3 items passed, 3913 s
   PASS  mutants      2 of 2 items passed, 4963 s
   PASS  ir           2 of 2 items passed, 5592 s
         note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 396 points of power.sources
   SIGNOFF PASS santorini_dpd: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - R04
     - R12
   * - Setup slack, worst (func, slow)
     - +0.421 ns
     - +0.400 ns
   * - Hold slack, worst (func, fast)
     - +0.049 ns
     - +0.080 ns
   * - Slew, capacitance and fanout misses
     - 0 (2 slew misses in R05)
     - 0
   * - Static IR drop, worst rail
     - 0.08%, every TopMetal1 strap fed
     - 0.076% (VSS), fed at the chip grid's 396 crossings; VDD 0.068% at 432
   * - Power during the adaptation run
     - 111 mW
     - 111.0 mW (clock 23.4 mW)
   * - Clock latency, skew, clock pin slew
     - 2.49 ns, 0.415 ns, 139.6 ps
     - 2.09 ns, 0.356 ns, 101.8 ps
   * - Mutants caught, all and control
     - 24 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Synthesized cells, placed cells
     - 131,661, 
     - 131,661, 152,470

The four survivors of the draw over all modules are two root clock gate enables held open (``u_cg_basis`` and the lanes' gate during reset), which change no port and are caught instead by the idle-power check's failing case, the unused span entry of the column hold, and a training start while training, which the specification shows unreachable (Schedule, Column readiness at two lanes, and Training start). The five survivors of the control draw (``u_capture.finish_wait``'s capture arm, the reset of ``u_basis.y_request``, the first stage of the sample reset synchronizer, and two conditions of the alignment search in ``u_capture.u_align``) were not given new tests in this run; they are listed as open weaknesses of the testbench.

The kit's extra DRC rules were not run: the configuration leaves them out, as the sign-off command itself does at a release of over 10,000 cells. The DRC and LVS checks treat the SRAMs as black boxes.

The project's own checks ran on the same layout (R10), beside the sign-off run. The first idle-power run was stopped by its 90-minute time-out on each workload run while the sign-off run shared the machine, and failed as it must; the time-out is now three hours, and the second run took 6,023 s.

.. code-block:: text

   scan-shift: 8 chains, 14710 cells, lengths 1838 to 1839, 1 lockup latch
   scan-shift: PASS
   reset-x: PASS
   window          ns  cells mW  macros mW  total mW  annotated
   adapt      1157853    80.200     15.500    95.700      99.2%
   idle         21000     2.626      0.004     2.630      99.2%
   idle-power: idle standard-cell power is 3.3% of the adaptation run's standard-cell power (2.7% of its total), limit 15%
   idle-power: PASS
   make equivalence: build/flow/eco/eco.v is equal to the RTL (100 s)
   floorplan check: PASS   (utilization 58.1%)
   ir-sources: the committed feed points equal those written from the final DEF

Idle power on R03's netlist was 2.68 mW against 81.4 mW (3.3%); on R10's it is 2.63 mW against 80.2 mW (3.3%).
