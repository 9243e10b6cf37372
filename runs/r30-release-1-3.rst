R30: release 1.3, the phase mend on metal alone
================================================

At the end of every run that trains, ``STATUS`` bits 3:1 read 3 for one adapt_clk cycle after showing 4. The run controller decoded RUN_TRAIN as phase 4 from the training controller's DONE state (``train_last_set``). That controller leaves DONE at the edge at which it raises its registered ``train_done`` pulse, and the run controller leaves RUN_TRAIN one edge later, on that pulse, so in the cycle between them the decode fell back to 3. Release 1.3 decodes RUN_TRAIN as phase 4 on ``train_last_set`` or ``train_done`` (``eco/release_1_3.patch``, applied after release 1.2's patch). The other ``STATUS`` bits and the run controller's outputs were read for the same kind of hand-over. Each is a register of its own unit or changes at the edge that moves the state, so the phase was the only decode to mend.

R30 made the change on metal alone in both revisions and judged it with the sign-off command's checks, short of a whole run, in the working tree of commit fc70ea0 (build folder ``/var/cache/santorini_main``). The release run of that commit is R31.

Testbench
---------

The testbench checks the phase order of every ``STATUS`` word that it reads, in all 12 runs: within a run the phase only rises, and it falls only to 0 at the end. The packets run ends with four short runs (``UPDATE_COUNT`` 0, the model's ``nofactor`` case, ``coef_ready`` holding the first beat for 16 cycles) that read ``STATUS`` back to back from 0 to 3 cycles after the beat first waits. One read takes a word every three cycles, so the four offsets together take a word of the run at every edge from the set's first beat to the run's end, and the sweep fails if they do not (with two offsets it reports the edges missed).

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench (``signoff run ... --only lock,design,bench``)
   * - release 1.2 with release 1.3's testbench
     - FAIL, packets run: ``STATUS 0x837 shows phase 3 after 0x839 showed phase 4 in the same run`` at offsets 0 and 3; the words of offset 0 read ``-3:4 0:4 3:3 10:0`` (edge from the last beat taken : phase)
   * - release 1.3
     - PASS, 16 of 16 items, all 12 runs; the workload run's figures unchanged (``bench_update_cycles`` 137)

The packets run simulates 610 us instead of 449 us.

Metal-only change
-----------------

``make all`` built both base layouts from the frozen sources on a new machine; their DEFs and netlists have R21's SHA-256 (A ``57d82c6e…``/``4f884254…``, B ``038a4c27…``/``819aa23f…``). ``eco/taps.py`` found the three bits of the run phase (``_049109_``, ``_049115_``, ``_049116_``) and the RUN_TRAIN decode (``_029385_``) by function in both base netlists, besides release 1.2's nets. Each phase bit feeds the read data of ``STATUS`` and the data of the RUN_DONE and RUN_ABORTED words. ``eco/metal.tcl`` moves every load of each phase bit to a spare NOR2 (bits 0 and 1) or NAND2 (bit 2) that forces phase 4 when RUN_TRAIN and ``train_done`` are high, with a spare NAND2 and inverter for that condition and an inverter for each old bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - spare cells used
     - 22 (release 1.2's 14, and 8 gates of ``spare_pktctl_01``, ``spare_basis_05`` and ``spare_lane0_02``)
     - the same 22 by name
   * - pins joined
     - 75
     - the same 75 (``make joins-eco``)
   * - nets rerouted by the script; by the router, as the frozen check counts them
     - 53; 56
     - 53; 58
   * - wire of the rerouted nets
     - 2,510 um before, 10,205 um after
     - 2,206 um before, 11,563 um after
   * - router violations, antenna, unrouted nets, placement
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - layers that differ from release 1.1's GDS (``make mask-layers``)
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal4, Via1 to Via3
   * - ``metal/metal.def``
     - ``5cfb6c77…``
     - ``e7b7819f…``

The patched RTL's synthesis (``build/eco/synth/synth.v``, ``40be605e…``) has 132,114 cells. ``make equivalence-eco`` proved revision A's changed netlist equal to release 1.3's RTL in 35 s. The same netlist against release 1.2's RTL gave no proof (exit 2 after 1,700 s), and the checker named 12 points that differ: bits 1 to 3 of the output buffer's two registers and of the two event words (``tools/logs/r30-equivalence.txt``).

Sign-off command
----------------

The command ran on each revision with ``--only`` and every check but the function checks, DRC and LVS (and, for revision B, the rtl and crossings checks, whose netlist logic is revision A's). Revision A's run found the committed Liberty views up to 13 ps off the rebuilt ones in ``coef_ready``'s setup arcs at the slow corner (rebuilt, 1 of 4), because the router moved the wait signal's wires. ``make update_views_eco update_views_eco_b`` committed the new views, and rebuilt then passed in both revisions. Revision B's goals check stopped only because the run left out the bench, which gives ``bench_update_cycles``. Excerpts: ``runs/r30/precheck-a.txt`` and ``runs/r30/precheck-b.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (R30a)
     - Revision B (R30b)
   * - checks passed
     - 26 of 27 (rebuilt failed, then passed with the new views)
     - 23 of 24 (goals, see above)
   * - frozen
     - 0 changes; 0 cells added, removed, resized or moved; 56 nets rerouted
     - 0 changes; 0 cells added, removed, resized or moved; 58 nets rerouted
   * - record (figures run, within 2% of release 1.2's rows)
     - 19 of 19
     - 14 of 14
   * - setup and hold slack
     - +0.528 ns, +0.065 ns
     - +0.564 ns, +0.087 ns
   * - port skew adapt_clk, slow; clock slew, typical
     - 0.134 ns; 100.6 ps
     - 0.238 ns; 100.2 ps
   * - IR drop VDD, VSS; power
     - 0.143%, 0.085%; 113.2 mW
     - 0.058%, 0.066%; 110.2 mW
   * - equiv; rtl
     - 6 of 6; 7 of 7 (1,517 of 47,696 compare points on random cycles)
     - 6 of 6; not run

Every figure equals release 1.2's (R24, R29) to the reported digits; the worst paths lie elsewhere.

The mutant check ran alone on release 1.3's sources (``--only mutants``, ``runs/r30/mutants.txt``): 27 of 30 over all modules (2 more proved equivalent) and 18 of 20 in control logic, with the same five survivors as release 1.2's runs, numbered 3, 21, 30, 95 and 101 as in R29. None of the drawn mutants lies in the changed decode.

Not run in R30
--------------

A gate-level run of the bench (gatesim, together with coverage and mutants on four threads) was stopped after coverage had passed, since at that rate it would have taken over two hours; R31 runs gatesim. DRC, LVS and the project's checks other than the mask comparison and the joined pins are left to R31. The flow's own timing of the changed endpoints was run for revision A alone (``make timing_metal``, ``eco/paths.tcl``). At the slow corner the phase bits' endpoints keep at least 1.255 ns of setup slack (``out_data[1]``, 1.882 ns before the change) and the event words' at least 3.800 ns, and every changed endpoint keeps at least 0.679 ns of hold slack.
