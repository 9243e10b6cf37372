R29: the release run of release 1.2 in one make
===============================================

R29 was ``make -j4 signoff SIGNOFF_ARGS=--release`` in a new clone of commit 5f8dfd6, with an empty build folder and an empty ``HOME``, started at 23:29 UTC on 25 December 2026. The commit's design, layout scripts, patch and testbench are those of b14611a, the commit of R27; the commits between them add records and documents, and one changes the Makefile so that the project's checks run one at a time beside the sign-off command (422c1bd).

Make exited 0 after 9,493 s (158 minutes). Its printed lines are ``runs/r29/make.txt``; the excerpts ``runs/r29/release-a.txt`` and ``runs/r29/release-b.txt`` (written by ``runs/excerpt.py``) give the command's verdict lines and the items of frozen, record, rtl, equiv, mutants, gatesim, ir, slack and clocks.

Builds
------

Make built both base layouts again from the frozen sources, then the metal-only change of each revision and the patched RTL's synthesis, in 8 minutes. Their files have the same SHA-256 as those of R21, R24 and R27:

.. list-table::
   :header-rows: 1

   * - File
     - Revision A
     - Revision B
   * - base layout, ``eco/eco.def``
     - ``57d82c6e…``
     - ``038a4c27…``
   * - base netlist, ``eco/eco.v``
     - ``4f884254…``
     - ``819aa23f…``
   * - metal-only change, ``metal/metal.def``
     - ``2e6ac71a…``
     - ``118ec61f…``
   * - patched RTL's synthesis, ``eco/synth/synth.v``
     - ``5487e7a9…`` (one file for both)
     -

Sign-off command
----------------

The command judged revision A, then revision B, on 10 cores each (``-j 10 --release``). The machine's memory in use, sampled every 30 s, peaked at 37.8 GB of 47 GB (00:21 UTC, during revision A's DRC with one idle-power check beside it); the kernel stopped nothing.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (R29a)
     - Revision B (R29b)
   * - Sign-off command, ``--release``
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 4,532 s
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 4,420 s
   * - record (figures within 2% of ``runs/signoff.csv``)
     - 20 of 20
     - 20 of 20
   * - frozen: base layers, ports, pins, pin order, outline
     - 0 changes each; 0 cells added, removed, resized or moved; 41 nets rerouted
     - 0 changes each; 0 cells added, removed, resized or moved; 43 nets rerouted
   * - equiv, rtl
     - 6 of 6; 7 of 7 (13,195 of 14,716 next states proved, the rest without difference in the check's random runs)
     - 6 of 6; 7 of 7 (13,199 of 14,716 next states proved)
   * - Setup and hold slack (worst over modes and corners)
     - +0.528 ns, +0.065 ns
     - +0.564 ns, +0.087 ns
   * - Port-register skew, adapt_clk, slow; clock pin slew, typical
     - 0.134 ns; 100.6 ps
     - 0.238 ns; 100.2 ps
   * - IR drop VDD, VSS; power
     - 0.143%, 0.085%; 113.2 mW
     - 0.058%, 0.066%; 110.2 mW
   * - DRC, LVS, routing, antenna
     - pass; the kit's extra DRC rules left out, as the command does for a release of over 10,000 cells
     - the same
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - Mutants, all and control
     - 27 of 30 (2 more proved equivalent), 18 of 20
     - the same

Each figure equals R27's to the reported digits. The survivors are the same five changes as in R24 and R27: mutants 3, 21 and 30 over all modules, and in control logic the lost reset of ``u_basis.y_request`` and the FINISH condition of the alignment peak, which this run numbers 95 and 101 (R27 numbered them 94 and 100; the control draw's numbering moved between runs of the same sources).

Project checks
--------------

``make signoff-checks-eco signoff-checks-eco-b``, one at a time beside the command, exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - utilization of the final layout, floorplan
     - 58.5%, PASS
     - 63.6%, PASS; 0 differences of pins and macros against A (68 west, 18 east, 72 south and 68 north pins, 12 macros)
   * - IR feed points
     - match the committed list
     - match the committed list
   * - scan shift
     - PASS (8 chains, 1,838 to 1,839 cells, 68 s)
     - PASS (89 s)
   * - four-state reset on the patched RTL
     - PASS
     - the same RTL
   * - layer comparison with release 1.1's GDS
     - Metal1 to Metal4 and Via1 to Via3 differ; nothing below Metal1
     - the same
   * - joined pins
     - the same 46 pins of the same cells in both revisions
     -
   * - idle standard-cell power against an adaptation run (limit 15%)
     - 3.3% (2.74 of 82.3 mW), 4,333 s
     - 3.4% (2.70 of 79.4 mW), 3,843 s

``signoff/pending`` was empty, and the run changed no committed file.

What it decides
---------------

Release 1.2 is signed off: one uninterrupted ``make signoff`` from a clean checkout gave SIGNOFF PASS for both revisions with every project check passing, the condition that R27 had missed. What stays outside the sign-off is unchanged: the two spare flip-flops that the change uses are outside the scan chains, so the scan patterns must be generated again from the changed netlists; the kit's extra DRC rules were not run; and the five survivors have neither a better test nor a proof (``runs/r26-survivors.rst``).
