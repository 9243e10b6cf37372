R25 and R27: release runs of release 1.2
========================================

R25: files.synth missing
------------------------

R25 was ``make -j4 signoff SIGNOFF_ARGS=--release`` in a new clone of commit b2f7872 with an empty build folder. Revision A's run ended in SIGNOFF FAIL after 100 minutes, with every check that reads the layout passing:

::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/synth.v
   ERROR equiv        0 of 1 items passed, 179 s
   ERROR gatesim      12 of 13 items passed, 4763 s
   FAIL  record       18 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells

``make signoff`` built the changed layouts and their views but not the patched RTL's synthesis, which both configurations of release 1.2 name as ``files.synth``. R24 had found it in its working build folder, where ``make equivalence-eco`` had made it. Commit b14611a makes ``make signoff`` and ``make all`` build it. R25 was stopped during revision B's run.

R27: the release run
--------------------

R27 was ``make -j4 signoff SIGNOFF_ARGS=--release`` in a new clone of commit b14611a with an empty build folder, started at 19:25 UTC. It built both base layouts again, whose final DEFs and netlists have the same SHA-256 as R21's (revision A ``57d82c6e…`` and ``4f884254…``, revision B ``038a4c27…`` and ``819aa23f…``), then the metal-only change and the patched RTL's synthesis, whose files equal those of R24 (``metal.def`` of A ``2e6ac71a…``, of B ``118ec61f…``, ``synth.v`` ``5487e7a9…``). The layouts, views and synthesis took 9 minutes.

Revision A's sign-off run on 10 cores was stopped by the kernel's out-of-memory killer after 2,913 s, when the command (18.4 GB) was checking DRC and LVS while the idle-power checks of both revisions ran beside it, each with two simulations of about 3.3 GB; the machine has 47 GB. Every check that had ended by then had passed. Revision B's run then went on alone and ended in SIGNOFF PASS, the project's checks ended with exit 0, and make exited 2 after 155 minutes because revision A had no verdict. The Makefile now runs the project's checks one at a time.

Revision A's run was then repeated alone in the same clean build folder: ``signoff run signoff/santorini_dpd_eco.toml -j 12 --release`` (R27a). A first attempt, started while revision B's run was still going, was stopped by the same killer after 25 minutes; it had been started with the highest out-of-memory score, so that the kernel took it and not revision B's run. The second attempt started at 21:51, when revision B's run was in its last check.

The excerpts are ``runs/r27/release-a.txt`` and ``runs/r27/release-b.txt`` (written by ``runs/excerpt.py``), with the items of frozen, record, rtl, equiv, mutants, gatesim, ir, slack and clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (R27a)
     - Revision B (R27b)
   * - Sign-off command, ``--release``
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 68 min alone
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 97 min
   * - record (figures within 2% of ``runs/signoff.csv``)
     - 20 of 20
     - 20 of 20
   * - frozen: base layers, ports, pins, pin order, outline
     - 0 changes each; 0 cells added, removed, resized or moved; 41 nets rerouted
     - 0 changes each; 0 cells added, removed, resized or moved; 43 nets rerouted
   * - rebuilt (views against ``views/``)
     - 4 of 4 items
     - 4 of 4 items
   * - equiv, rtl
     - 6 of 6; 7 of 7 (100 of 100 outputs, 13,195 of 14,716 next states proved, the rest without difference in 64 random runs of 20,000 cycles)
     - 6 of 6; 7 of 7 (100 of 100 outputs, 13,199 of 14,716 next states proved, the rest without difference in 64 random runs of 20,000 cycles)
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
     - pass (the same)
     - pass (the kit's extra rules left out, as the command does for a release of over 10,000 cells)
   * - gatesim
     - 24 of 24 (the same)
     - 24 of 24 (patched RTL's synthesis and the changed netlist, from three random starts and all ones)
   * - Mutants, all and control
     - 27 of 30 (2 more proved equivalent), 18 of 20; survivors 3, 21, 30, 94 and 100
     - 27 of 30 (2 more proved equivalent), 18 of 20; survivors 3, 21, 30, 94 and 100

The project's checks (``make signoff-checks-eco signoff-checks-eco-b``, inside R27's make):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - utilization of the final layout, floorplan
     - 58.5%, PASS
     - 63.6%, PASS; 0 differences of kept pins and macros against A (158 pins, 12 macros)
   * - IR feed points
     - match the committed list
     - match the committed list
   * - scan shift
     - PASS (8 chains, 1,838 to 1,839 cells, 118 s)
     - PASS (100 s)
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
     - 3.3% (2.74 of 82.3 mW), 6,526 s
     - 3.4% (2.70 of 79.4 mW), 4,874 s

``signoff/pending`` was empty, and the run changed no committed file. The figures of both revisions equal R24's to the reported digits, and the survivors are those of R24.

What it decides
---------------

Release 1.2 is signed off in both revisions by the sign-off command's release runs from one clean checkout of b14611a, with every project check passing, and its layouts, synthesis and figures are those of R24. What R27 did not show is one uninterrupted ``make signoff``: the command's run of revision A had to be repeated alone after the kernel stopped it for memory, so the next release run is the whole ``make -j4 signoff SIGNOFF_ARGS=--release`` with the project's checks run one at a time.
