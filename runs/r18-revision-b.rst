R18 revision B's two sign-off misses, their causes and fixes, and revision A's release run
==========================================================================================

R18a: revision B's record run on the layout of R16e
---------------------------------------------------

The sign-off command ran on revision B's layout of R16 trial e from commit 7c99de5 (``signoff run signoff/santorini_dpd_b.toml -j 10 --record``). It was stopped after 1,625 s, once two checks had failed, so that the cores could serve the fix; it wrote no report and no figures, and ``runs/signoff.csv`` was left as it was. ``runs/r18/record-b-stopped.txt`` holds its printed lines up to the stop: 21 checks passed, and these two failed.

- clocks: ``port_skew/func/slow_1p08V_125C/adapt_clk`` 0.553 ns against a limit of 0.5 ns. ``u_capture.fb_read_register[36]`` was clocked at 2.714 ns against a mean of 2.161 ns over the 187 port registers, and 2 of them were over. That register is the first of scan chain 3 (``scan_in[3]`` drives its scan input), which makes it a port register.
- frozen: the logic item found 1,404 changed nets, each driven by a cell named ``remapNNNNN``.

Causes
~~~~~~

- Clock. The flow's own extraction of the final layout at the slow corner (``report_checks -format full_clock_expanded`` to the register's data pin) showed ``clkbuf_5_1_0__000793_``, an ``sg13g2_buf_2`` of the capture unit's branch, driving 0.187 pF with a 0.595 ns edge and 0.54 to 0.60 ns of delay. The clock tree step had hung the SRAM clock tap of ``u_capture.u_tx_bank_1`` on that buffer's net, and the tap stands at the SRAM's pins, far from the buffer. Every register below it (the read registers of feedback banks 2 and 3 among them) came late. Over all clock nets of revision B this buffer's edge was the slowest, at 0.603 ns; the next was 0.245 ns. In revision A the slowest was 0.193 ns, and each of A's 12 taps was taken from an ``sg13g2_buf_8`` or ``sg13g2_buf_16``.
- Logic. Revision B's final netlist held 853 ``remap`` cells. They came from the repair on extracted wires in the routing stage, which reported 496 rebuilt cones of logic (``RSZ-9903``). Revision A's routing stage rebuilt none. The frozen logic item lets only sizes, buffers, inverter pairs, copied gates and swaps of like pins differ from revision A.

Fixes (commits 992ff27, abb3a48)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``flow/clock_tree.tcl``: where an SRAM's tap is taken from a tree buffer weaker than the tap cell (``sg13g2_buf_8``), that buffer is sized up to the tap cell. On revision A it changes nothing: A's clock tree stage, run again with the new script, wrote a database and a DEF whose SHA-256 equal those of the old ones.
- ``tools/place_settings_b.tcl``, read by revision B's detailed placement: revision B's repairs keep revision A's logic. The setting is stored in the database, so the clock tree, routing and ECO stages of revision B keep to it too. Revision A's stages read the same settings as before, and their inputs are unchanged.

R18b: revision B laid out again
-------------------------------

``make views views_b`` at 8 threads took 18 min 38 s. Synthesis ran again, because the make include that it hashes had changed, and it wrote the same netlist, so none of revision A's later stages ran again apart from the clock tree. In revision B's new layout:

- The clock tree step sized ``clkbuf_5_1_0__000793_`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8``. On the flow's extraction at the slow corner, the latest adapt_clk register is at 2.475 ns, where it was 2.925 ns. The SRAM taps lead their registers by 0.366 to 0.888 ns, and ``u_capture.fb_read_register[36]`` is clocked at 2.360 ns, where it was 2.805 ns.
- The netlist has no ``remap`` cells, and the routing stage rebuilt no cones.
- Flow timing (``make timing_b``): setup +0.265 ns (func, slow) and +1.589 ns (shift, slow); hold +0.070 ns (func, fast), +0.087 ns (shift, fast) and +0.140 ns (func, typical). There are 0 router violations and no antenna violations.
- ``make check_floorplan_b``: utilization 63.6%, 8 chains of 1,838 to 1,839 cells, and 47 spare flip-flops outside the chains. ``checks/compare_revisions.py`` finds 0 differences in the kept pins and macros.
- ``make equivalence-b`` proved the final netlist equal to the RTL in 77 s, and ``make scan-shift-b`` passed in 149 s.
- The sign-off command with ``--only frozen,clocks`` on this layout (``runs/r18/probe-b.txt``): frozen passed 3 of 3 items with 0 changes in ports, logic and pin order; clocks passed 16 of 16 items, with adapt_clk port skew 0.238 ns at the slow corner, 0.173 ns at the typical corner and 0.125 ns at the fast corner, and clock pin slew 100.2 ps at the typical corner.

R18c: revision A's release run
------------------------------

``signoff run signoff/santorini_dpd.toml -j 10 --release`` ran from commit 6606529 on revision A's layout of R17, while revision B was laid out again and its idle-power check and the probe above ran beside it. It ended in SIGNOFF PASS after about 6,600 s: 31 checks passed, and frozen, levels and faults had nothing to judge. The record check passed 20 of 20 figures within 2% of ``runs/signoff.csv``. rtl passed 7 of 7 items, DRC and LVS passed (the kit's extra rules were left out, as for a release of over 10,000 cells), mutants were 26 of 30 and 18 of 20, gatesim passed 24 of 24, and setup, hold, IR drop and power were those of R17. ``runs/r18/release-a.txt`` holds the verdict lines and the items of rtl, record, clocks, ir, slack and mutants. Revision A's layout is unchanged in commits abb3a48 and later (see the fixes above), so this verdict holds for them.

R19: revision B's record run on the new layout
----------------------------------------------

``signoff run signoff/santorini_dpd_b.toml -j 10 --record`` ran from commit 13f0b1a on the layout of R18b, with revision B's idle-power check beside it for its first hour. It took 88 min 31 s and ended in SIGNOFF PASS: 31 checks passed, and levels, faults and record had nothing to judge. It renewed revision B's rows of ``runs/signoff.csv``. ``runs/r18/record-b.txt`` holds the verdict lines and the items of rtl, frozen, clocks, ir, slack and mutants.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - R13 (revision B before spare cells)
     - R19
   * - Setup slack, worst
     - +0.539 ns
     - +0.564 ns
   * - Hold slack, worst
     - +0.079 ns
     - +0.087 ns
   * - Port-register skew, adapt_clk, slow
     - 
     - 0.238 ns (at most 0.5)
   * - Clock pin slew at typical
     - 102.3 ps
     - 100.2 ps
   * - IR drop, VDD / VSS
     - 0.133% worst rail
     - 0.058% / 0.066%
   * - Power of an adaptation run
     - 109.4 mW
     - 110.2 mW
   * - Standard-cell area
     - 2,274,920 um2
     - 2,277,460 um2
   * - Wire length
     - 7,171,310 um
     - 7,099,120 um
   * - Mutants, all and control
     - 
     - 26 of 30, 18 of 20
   * - Gate-level runs
     - 
     - 24 of 24

frozen passed with 0 changes in ports, logic and pin order against revision A's final layout. rtl passed 7 of 7 items on its first reading: 100 of 100 outputs, 13,197 of 14,714 next states (the rest rest on 64 random runs of 20,000 cycles without a difference), and all clocks, resets and 3,456 macro inputs. DRC and LVS passed, with the kit's extra rules left out as for any run of over 10,000 cells.

Revision B's project checks on this layout: ``make idle-power-b`` 3.4% (2.696 mW idle against 79.4 mW in the adaptation run, standard cells; 6,450 s), ``make scan-shift-b`` PASS (149 s), ``make ir-sources-b`` and ``make check_floorplan_b`` PASS, ``make equivalence-b`` proved (77 s).

R20: revision B's release run
-----------------------------

``signoff run signoff/santorini_dpd_b.toml -j 10 --release`` ran from commit 2d9f3b7 on the layout of R18b, with nothing else beside it. It ended in SIGNOFF PASS after about 5,500 s: 32 checks passed, among them record (20 of 20 figures within 2% of R19's), rtl (7 of 7) and frozen (0 changes), and levels and faults had nothing to judge. Its figures are those of R19. ``runs/r18/release-b.txt`` holds the verdict lines and the items of rtl, frozen, record, clocks, ir, slack and mutants.

Both release runs, R18c and R20, were started by hand on the layouts in the build folder, one after the other. They are not the one ``make signoff`` from a clean checkout that release 1.1 asks for.
