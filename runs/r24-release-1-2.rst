R23 and R24: sign-off of release 1.2
====================================

R23: a clean checkout that failed
---------------------------------

R23 was ``make -j4 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit bdcd79d with an empty build folder. It built both base layouts again, and their final DEFs and netlists have the same SHA-256 as R21's (revision A ``57d82c6e…`` and ``4f884254…``, revision B ``038a4c27…`` and ``819aa23f…``): release 1.1 is rebuilt by make from the frozen sources. The metal-only change gave the same DEFs as R22, which had routed it with 4 threads against R23's 8.

Revision A's sign-off run then failed one check after 31 minutes:

::

   FAIL  electrical   13 of 19 items passed, 1098 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew27876/X 9 (at most 8)

The flag's reset pin had joined the nearest net of the adapter reset tree, which already drove eight pins. ``eco/metal.tcl`` now takes the nearest reset net with room and stops on any changed net over the fanout limit (commit 98e04bc). The run also showed that the project's idle-power check of release 1.2 had set ``RTL_FILES`` for its simulations, which feeds the layout stages' content stamps, so its inner make began to synthesize the base again from the patched sources; the checks now take ``CHECK_RTL_FILES`` (commit b23effb). R23 was stopped there.

R24: whole runs with ``--record``
---------------------------------

R24a is ``signoff run signoff/santorini_dpd_eco.toml -j 8 --record`` on revision A, in the working build folder at commit 98e04bc, with ``make signoff-checks-eco signoff-checks-eco-b`` beside it. R24b is the same for revision B (``signoff/santorini_dpd_b_eco.toml``) after R24a. The excerpts are ``runs/r24/record-a.txt`` and ``runs/r24/record-b.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R24a)
     - Revision B (R24b)
   * - verdict
     - SIGNOFF PASS, 31 checks passed, 114 min
     - SIGNOFF PASS, 31 checks passed, 90 min
   * - frozen: base layers, ports, pins, pin order, outline
     - 0 changes each; 0 cells added, removed, resized or moved; 41 nets rerouted
     - 0 changes each; 0 cells added, removed, resized or moved; 43 nets rerouted
   * - equiv, rtl
     - 6 of 6; 7 of 7 (13,195 of 14,716 next states proved, the rest without difference in 64 random runs)
     - 6 of 6; 7 of 7 (13,199 of 14,716 proved)
   * - setup, hold (sign-off)
     - +0.528 ns, +0.065 ns
     - +0.564 ns, +0.087 ns
   * - port skew (adapt_clk, slow), clock slew (typical)
     - 0.134 ns, 100.6 ps
     - 0.238 ns, 100.2 ps
   * - IR drop VDD, VSS; power
     - 0.143%, 0.085%; 113.2 mW
     - 0.058%, 0.066%; 110.2 mW
   * - DRC, LVS, routing, antenna
     - clean
     - clean
   * - gatesim
     - 24 of 24 (patched RTL's synthesis and the changed netlist)
     - 24 of 24
   * - mutants
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20

Each revision's setup and hold slack, port skew, clock slew, IR drop and power equal R21's to the reported digits. The synthesized cell count of the record is that of the patched RTL's synthesis, the equivalence reference (132,730, against 131,661 for release 1.1), which the change does not place.

Project checks
--------------

``make signoff-checks-eco signoff-checks-eco-b`` beside R24a:

- floorplan and utilization: 58.5% (A), 63.6% (B), 0 differences of B's kept pins and macros against A's
- IR feed points: both match the committed lists
- scan shift: PASS on both (122 s and 121 s)
- four-state reset on the patched RTL: PASS
- layer comparison with release 1.1: Metal1 to Metal4 and Via1 to Via3 differ in both; nothing below Metal1
- joined pins: the same 46 in both revisions
- idle power: 3.3% in A (2.74 mW against 82.3 mW, 8,151 s) and 3.4% in B (2.70 mW against 79.4 mW, 7,239 s), limit 15%

The checks ran beside R24a and the start of R24b, took 136 min and exited 0.

The records of both revisions (``santorini_dpd_eco`` and ``santorini_dpd_b_eco``, 18 figures each) are in ``runs/signoff.csv``. Not run: release 1.2's ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, which is the next run.
