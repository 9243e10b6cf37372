R15 clean rebuild and release run of revision A
===============================================

A new clone of commit c86fefe, with an empty build folder, rebuilt both revisions with ``make views views_b`` (synthesis to the post-route ECO, GDS and hand-off views of revision A, then revision B from revision A's stitched netlist) in 33 minutes at the default 8 threads. ``make -j4 signoff-checks signoff-checks-b`` then ran the project's checks of ``make signoff`` on both rebuilt layouts, and the sign-off command ran on revision A with ``-j 10 --release``, as ``make signoff`` calls it. The command was not run again on revision B, whose release run R14 read layouts equal to the rebuilt ones.

The rebuilt files are byte for byte equal to those that R12 to R14 read, so those runs stand for this checkout too:

.. list-table::
   :header-rows: 1

   * - File
     - Revision A
     - Revision B
   * - synthesized netlist, stitched netlist, placed DEF, routed netlist
     - equal
     - equal (floorplan database and routed netlist)
   * - final DEF and netlist after the ECO
     - equal
     - equal
   * - LEF and Liberty views
     - equal, and equal to ``views/a``
     - equal, and equal to ``views/b``
   * - GDS
     - equal but for the library and cell time stamps
     - equal but for the library and cell time stamps

The project's checks on the rebuilt layouts all passed: reset-x, scan shift of both revisions (eight chains of 1,838 and 1,839 cells), the floorplan check of revision A (55.1% after placement) and of revision B (63.5%, with 0 differences on 158 kept pins, 68 north pins and 12 macros against revision A), the IR source files, and idle power at 3.3% for both revisions (2.63 mW against 80.2 mW for A in 6,768 s, and against 78.7 mW for B in 5,985 s).

The release run took 83 minutes and ended in SIGNOFF FAIL: 30 checks passed and rtl failed, with the same 7,265 registers unpaired as in every run of revision B (``runs/r15/report-excerpt.txt``). Its inputs were the same as R12's, which passed rtl with 7 of 7 items. Of the 42 files that the report lists with their hashes, only the GDS differs, by its time stamps, and both runs used signoff 1.6d on 10 cores. The rtl check therefore gives different verdicts on the same inputs. Its first comparison, on the RTL as written, ended 76 minutes into the run without a proof, and the check then fell back to an optimised reading of the RTL, which R12 never needed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - R12
     - R15 (release)
   * - Setup slack, worst (func, slow)
     - +0.400 ns
     - +0.400 ns
   * - Hold slack, worst (func, fast)
     - +0.080 ns
     - +0.080 ns
   * - Static IR drop, VDD and VSS
     - 0.068%, 0.076%
     - 0.068%, 0.076%
   * - Power during the adaptation run
     - 111.0 mW
     - 111.0 mW
   * - Clock pin slew (typ)
     - 101.8 ps
     - 101.8 ps
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - rtl
     - pass, 7 of 7
     - fail, 7,265 registers unpaired

The rtl item of both revisions now stands in ``signoff/pending`` as a fault of the command. R12's proof of the same netlist and ``make equivalence`` stand in for revision A. The kit's extra DRC rules were not run, since the command leaves them out at a release of over 10,000 cells.
