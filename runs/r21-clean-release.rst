R21 make signoff with --release from a clean checkout
=====================================================

The command
-----------

A new clone of commit ff85c2a, with ``build`` linked to an empty folder and the specification's limits as committed, ran ``make -j4 signoff SIGNOFF_ARGS=--release`` under ``time``. Nothing else ran in that clone. Beside it, for four minutes after its layouts were done, the flow's clock and latency reports were written from the clone's final layouts on one thread (they are read by the integration notes and are not read by the run). ``runs/r21/make.txt`` holds every line that make printed, and the floorplan and revision-comparison lines of its check log. ``runs/r21/release-a.txt`` and ``runs/r21/release-b.txt`` (written by ``runs/excerpt.py``) hold each sign-off run's verdict lines and the items of rtl, frozen (revision B), record, clocks, ir, slack and mutants.

Wall time and cores
-------------------

- In all 216 min 51 s (13,011 s), and make exited 0.
- Both layouts and their views: 554 s. Under ``-j4`` the two revisions' stages ran side by side on 8 threads each, and revision B's stages started once revision A's netlist after scan stitching and spare cells was written.
- Revision A's sign-off run: 6,171 s on 10 cores, while the project's checks of both revisions ran beside it, two at a time. The load averages sampled during it lay between 14 and 16 on 15 cores.
- Revision B's sign-off run: 6,286 s on 10 cores, with nothing beside it after its first minutes; its sampled load averages lay between 9 and 11.
- The project's checks took 6,394 s in all, inside revision A's run and the first minutes of revision B's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Sign-off command, ``--release``
     - SIGNOFF PASS, 31 checks passed; frozen, levels and faults not applicable
     - SIGNOFF PASS, 32 checks passed; levels and faults not applicable
   * - record (figures within 2% of ``runs/signoff.csv``)
     - 20 of 20
     - 20 of 20
   * - rebuilt (views against ``views/``)
     - 4 of 4 items
     - 4 of 4 items
   * - Setup and hold slack (worst over modes and corners)
     - +0.528 ns, +0.065 ns
     - +0.564 ns, +0.087 ns
   * - Port-register skew, adapt_clk, slow; clock pin slew, typical
     - 0.134 ns; 100.6 ps
     - 0.238 ns; 100.2 ps
   * - IR drop, VDD and VSS
     - 0.143%, 0.085%
     - 0.058%, 0.066%
   * - Power during an adaptation run
     - 113.19 mW
     - 110.20 mW
   * - rtl
     - 7 of 7 items: 100 of 100 outputs, 13,197 of 14,714 next states proved, the rest in 64 random runs of 20,000 cycles without a difference
     - the same counts
   * - frozen
     - 
     - 0 changes in ports, logic and pin order
   * - DRC, LVS, routing
     - pass (the kit's extra rules left out, as the command does for a release of over 10,000 cells)
     - pass (the same)
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - Utilization of the final layout (``check_floorplan --final``)
     - 58.5% (55.6% at placement)
     - 63.6%
   * - Scan shift, four-state reset, IR feed points
     - pass, pass, pass
     - pass; the four-state reset check reads the RTL and runs once for both; pass
   * - Idle standard-cell power against an adaptation run
     - 3.3% (2.74 of 82.3 mW), 5,706 s
     - 3.4% (2.70 of 79.4 mW), 6,394 s
   * - Kept pins and macros of B against A
     - 
     - 0 differences (158 kept pins, 68 north pins, 12 macros)

``signoff/pending`` was empty, and the run changed no committed file. Each revision's final DEF and netlist have the same SHA-256 as those of the build folder in which R20 judged revision B. Revision A's items equal those of R17 and R18c, and revision B's those of R19 and R20.

What it decides
---------------

This is the run that release 1.1 asks for: both revisions end in SIGNOFF PASS under the release bars, from committed files alone, with every project check passing. The IR feed-point checks passed silently in this run; they print their verdict from commit 05ab3b2.

R21s: the layouts of a serial make
---------------------------------

After R21 ended, a second new clone of ff85c2a with an empty build folder ran ``make views views_b`` without ``-j``, which is what a serial ``make signoff`` runs before its recipe. It exited 0 after 1,474 s, with revision B's stages after all of revision A's. Against R21's build folder:

- the final DEF and netlist of each revision have the same SHA-256;
- the LEF and Liberty views of both revisions equal the committed ones in ``views/`` byte for byte;
- the GDS files have the same size and differ only in their dates: ``runs/gds_compare.py`` read 19,659,931 records of revision A's and 19,546,132 of revision B's, left out 394 date records in each, and found 0 other records different. On revision A's GDS against revision B's it failed, as it should.

Not run
-------

- The rest of a serial ``make signoff`` (its checks and both sign-off runs) was not run from a clean checkout, since it takes another three and a half hours and only one sign-off run goes at a time. Its recipe is the one that R21 ran: it starts the checks with their own ``-j2`` and runs the two sign-off runs one after the other whatever make's ``-j``, so only its layout stage differs from R21's, and that is R21s.
- The kit's extra DRC rules.
