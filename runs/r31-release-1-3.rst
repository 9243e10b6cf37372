R31: the release run of release 1.3
===================================

R31 was ``make -j4 signoff SIGNOFF_ARGS=--release`` in a new clone of commit fc70ea0, with an empty build folder and an empty ``HOME``, started at 11:02 UTC on 26 December 2026. Make exited 0 after 6,254 s (104 minutes): 347 s for the layouts, then 3,136 s for revision A's sign-off run and 2,771 s for revision B's, with the project's checks of both revisions beside them, one at a time. Its printed lines are ``runs/r31/make.txt``; the excerpts ``runs/r31/release-a.txt`` and ``runs/r31/release-b.txt`` (written by ``runs/excerpt.py``) give the command's verdict lines and the items of frozen, record, rtl, equiv, mutants, gatesim, ir, slack and clocks.

Builds
------

Make built both base layouts again from the frozen sources, then the metal-only change of each revision and the patched RTL's synthesis. Their files have the same SHA-256 as R30's, and the base layouts the same as R21's:

.. list-table::
   :header-rows: 1

   * - File
     - Revision A
     - Revision B
   * - base layout, ``eco/eco.def``
     - ``57d82c6e…``
     - ``038a4c27…``
   * - base netlist, ``eco/eco.v``
     - ``4f884252…``
     - ``819aa23f…``
   * - metal-only change, ``metal/metal.def``
     - ``5cfb6c77…``
     - ``e7b7819f…``
   * - patched RTL's synthesis, ``eco/synth/synth.v``
     - ``40be605e…`` (one file for both)
     -

Sign-off command
----------------

The command judged revision A, then revision B, on 10 cores each (``-j 10 --release``). The machine's memory in use, sampled every 30 s, peaked at 37.7 GB of 47 GB (12:17 UTC, during revision B's run with its idle-power check beside it); the kernel stopped nothing.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (R31a)
     - Revision B (R31b)
   * - Sign-off command, ``--release``
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 3,136 s
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable; 2,771 s
   * - record (figures within 2% of ``runs/signoff.csv``, release 1.2's rows)
     - 20 of 20
     - 20 of 20
   * - frozen: base layers, ports, pins, pin order, outline
     - 0 changes each; 0 cells added, removed, resized or moved; 56 nets rerouted
     - 0 changes each; 0 cells added, removed, resized or moved; 58 nets rerouted
   * - equiv, rtl
     - 6 of 6; 7 of 7 (13,199 of 14,716 next states proved, the rest without difference in the check's random runs)
     - 6 of 6; 7 of 7 (13,194 of 14,716 next states proved)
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
   * - bench, gatesim
     - 16 of 16; 24 of 24
     - 16 of 16; 24 of 24
   * - Mutants, all and control
     - 27 of 30 (2 more proved equivalent), 18 of 20
     - the same

The figures equal release 1.2's (R29) to the reported digits, but for the rtl check's count of proved next states (13,195 and 13,199 in R29). The survivors are release 1.2's five: mutants 3, 21 and 30 over all modules, and in control logic the lost reset of ``u_basis.y_request`` and the FINISH condition of the alignment peak, numbered 95 and 101 in revision A's run and 94 and 100 in revision B's.

Project checks
--------------

``make signoff-checks-eco signoff-checks-eco-b``, one at a time beside the command, exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - floorplan and utilization
     - PASS, 58.5%
     - PASS, 63.6%; kept pins and macros against A: 0 differences
   * - IR feed points
     - PASS
     - PASS
   * - scan shift
     - PASS, 8 chains, 44 s
     - PASS, 46 s
   * - four-state reset (release 1.3's RTL)
     - PASS
     - the same RTL
   * - idle power against an adaptation run
     - 3.3% (2,573 s)
     - 3.4% (2,249 s)
   * - mask layers against release 1.1's GDS
     - PASS, Metal1 to Metal4 and Via1 to Via3
     - PASS, the same 7 layers
   * - joined pins
     - the same 75 in both revisions
     -

``signoff/pending`` is empty.

What is not covered
-------------------

The kit's extra DRC rules were not run. The two spare flip-flops of release 1.2's change are outside the scan chains. The five surviving mutants have neither a better test nor a proof (``runs/r26-survivors.rst``). No ``--record`` run was made of release 1.3; the record check compared its figures with release 1.2's rows.
