R14 release run of revision B
=============================

The sign-off command ran whole with ``--release`` on revision B's final layout of R11, from commit e04bdf7, in 100 minutes. The machine carried the run alone for its first 35 minutes, and then the rebuild of both revisions from a clean checkout and the project's checks ran beside it. The run passed 31 checks and failed one, rtl, which failed as in R13, so the verdict is SIGNOFF FAIL. ``runs/r14/report-excerpt.txt`` holds the lines as printed.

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

The unpaired registers are exactly those whose names the netlist writes in two dimensions (``g_lane[0].u_lane.address[1][0]``) while the check's RTL reader flattens them (``address[8]``). No name pairs them, so the check pairs them by a search over simulated states, which in revision A pairs all of them (R12). In revision B it pairs none.

The first guess was a time budget. The search has a fixed budget of 30 minutes of wall-clock time that ``patience`` does not lengthen, every check of a run works in threads of one process, and in this run the search ended 30 minutes after the RTL was read, while the frozen check (revision B's alone, 1,900 s) ran in the same process. A run of the rtl check alone (``--only rtl``, out folder ``b-rtl-alone``), with nothing else on the machine during its search, ruled that out. It failed in 2,146 s with the same 7,265 registers unpaired on each side, and its search ended within 23 minutes.

Revision B's final netlist keeps revision A's register instance names and output net names, and only sizes, buffers and the order of the instances differ (the frozen check's logic item passes). The command's equiv check proves it equal to revision A's synthesized netlist, in this run and in R13. In R12 the same command proves revision A's final netlist equal to that synthesized netlist (equiv) and to the RTL (rtl). ``make equivalence-b`` proves revision B's final netlist equal to the RTL with scan held off. The rtl failure therefore contradicts the command's own proofs, and the row in ``signoff/pending`` is marked as a fault of the command. Its cause inside the check is not found.

Not done: the synthesized register names cannot change without a new netlist for revision A, whose layout is signed off and frozen for revision B.
