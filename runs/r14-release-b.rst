R14 release run of revision B
=============================

The sign-off command ran whole with ``--release`` on revision B's final layout of R11, from commit e04bdf7, in 100 minutes. The machine carried the run alone for its first 35 minutes. After that, the rebuild of both revisions from a clean checkout and the project's checks ran beside it. The run passed 31 checks and failed one, rtl, which failed as in R13, so the verdict is SIGNOFF FAIL. ``runs/r14/report-excerpt.txt`` holds the lines as printed.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 3798 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 5965 s
   FAIL  rtl          4 of 6 items passed, 5989 s
         note: 7265 registers of the RTL have no partner: u_rotparam.u_coef_out.real_part[59], ...
   SIGNOFF FAIL santorini_dpd_b (not signed off): 31 passed; failed: rtl; not applicable: levels, faults

The figures equal R13's: setup +0.539 ns, hold +0.079 ns, IR drop 0.133% (VDD) and 0.090% (VSS), 109.4 mW, clock pin slew 102.35 ps, die area 5,362,112 um2 against the goal of 5,362,200. The record check passed on all 20 figures.

Diagnosis of the rtl failure
----------------------------

The unpaired registers are exactly those whose names the netlist writes in two dimensions (``g_lane[0].u_lane.address[1][0]``) while the check's RTL reader flattens them (``address[8]``). No name pairs them, so the check pairs them by a search over simulated states. The search has a fixed budget of 30 minutes of wall-clock time, which ``patience`` does not lengthen. When the budget runs out, the search drops every guess, and the registers are then reported as unpaired differences, not as a time-out. Every check of a run works in threads of one process, so the search shares the interpreter with the others.

In this run the RTL was read at 09:46 and the proof that follows the search started at 10:16, 30 minutes later. The frozen check, which only revision B has, ran in the same process from 09:40 to 10:11, so it covered the whole of the search. In R13 it took 1,853 s at the same point of the run. Revision A has the same registers and names, no frozen check, and passed in R12. Revision B's final netlist is proved equal to the RTL by ``make equivalence-b`` (scan held off), and the command's equiv check against revision A's frozen netlist passed in this run and in R13. The row in ``signoff/pending`` is therefore marked as a fault of the command.

Not done: the synthesized register names cannot change without a new netlist for revision A, whose layout is signed off and frozen for revision B.
