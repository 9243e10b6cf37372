R22: metal-only ECO of release 1.2
===================================

R22 made release 1.2 (``STATUS`` bit 11 and ID ``0x5344_5032``) on the routed release 1.1 layouts of both revisions, in the build folder of R21, whose base DEFs and netlists have R21's SHA-256. ``make metal metal_b`` ran ``eco/taps.py`` and ``eco/metal.tcl`` on each base, ``make timing_metal timing_metal_b`` extracted and timed the result, and ``make mask-layers mask-layers-b joins-eco`` compared it. R22e is ``signoff run signoff/santorini_dpd_eco.toml --only equiv,rtl`` on revision A's changed netlist. R23 is the clean-checkout run that found the fanout miss below, and the sign-off figures of release 1.2 are those of R24.

Nets found by function
----------------------

``eco/taps.py`` found every net that the change joins in both base netlists, and the same net names in both: the three word bits into the output buffer (``_066339_``, ``_092418_``, ``_066761_``), the RUN_DONE body select (``_029682_``), the STATUS and ID read selects (``_049293_``, ``_049480_`` and its complement ``_049479_``) and the complement of a waiting beat on the coefficient link (``_012971_``). A netlist without the read decode makes it stop (``test_taps_fails_when_a_function_has_no_net``).

Trials
------

Three routing settings were tried on revision A. Each was judged by the layer comparison of its GDS with release 1.1's.

.. list-table::
   :header-rows: 1

   * - Trial
     - New routes
     - Layers that differ
     - Cause
   * - a
     - Metal1 to Metal5
     - Metal1 to Metal5, Via1 to Via4 (9)
     - the long connection from the north edge took Metal4 and Metal5
   * - b
     - Metal1 to Metal3
     - Metal1 to Metal4, Via1 to Via3 (7)
     - the old wires of six rerouted nets ran partly on Metal4 (``_012971_``, ``_049480_``, the three word bits and ``event_done``), and their removal changes Metal4 and Via3
   * - c
     - Metal1 to Metal4
     - Metal1 to Metal4, Via1 to Via3 (7)
     - as b; Metal4 is free for the new routes at no further mask

Trial c was kept, with each new gate taken near the middle of all the pins that it joins (trial a took it near one driver, which put an inverter 380 um from the NAND2 that it feeds). The first routing of trial a passed the sign-off command's frozen check (``--only frozen``): base layers, ports, pins, pin order and outline with 0 changes, 0 cells added, removed, resized or moved, and 40 nets rerouted. The router rerouted one untouched neighbour (``net9308``) in trial a.

What bounds the masks: every spare pin is on Metal1, so Metal1 and Via1 change; the long connection needs both routing directions, so Metal2, Via2 and Metal3 change; and six nets whose pins change had release 1.1 wires on Metal4, which the router removes whole. Holding Metal4 would need those nets' old wires kept and only new pieces added, which the incremental router does not do.

Result (trial c)
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - spare cells used
     - 14 (2 flip-flops, 12 gates)
     - the same 14 by name
   * - pins joined
     - 46
     - the same 46 (``make joins-eco``)
   * - nets rerouted
     - 38
     - 38
   * - wire of the rerouted nets
     - 2,145 um before, 7,686 um after (5,541 um added)
     - 1,803 um before, 8,135 um after (6,332 um added)
   * - router violations, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - layers that differ from release 1.1's GDS
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal4, Via1 to Via3
   * - layers below Metal1 that differ
     - none
     - none

The clean run R23 then found that the flag's reset pin had been joined to a reset net that already drove eight pins, the fanout limit; its electrical check failed at every mode and corner (``load_slew27876/X``, 9 pins). ``eco/metal.tcl`` now joins each spare flip-flop's reset to the nearest adapter reset net with room and stops on any changed net over the limit. The figures below are those of the layout after that fix, which is otherwise the same change.

The spare cells by unit: the packet controller gave its flip-flop (``spare_pktctl_02_flop``, the RUN_DONE bit), multiplexer, AOI22, an inverter and a NAND2; the capture unit its flip-flop ``spare_capture_06_flop`` (the flag), an inverter and the AOI21; the basis unit two inverters, a NAND2 and a NOR2 (``spare_basis_07``); the rotation-parameter unit two ``sg13g2_inv_4`` as repeaters (``spare_rotparam_16`` and ``_10``). The packet controller keeps 20 of its 25 spare cells, and no flip-flop. 1,185 of the 1,199 spare gates and flip-flops of the block stay free. A next base should give the packet controller, whose registers sit on the ungated clock, a flip-flop in every group and more than two groups: this change needed two registers that change while the engine's gates are closed, and found one there.

In revision B the same cells lie farther from the logic that they join (the flag 772 um from its logic, against 398 um in A, and the first repeater 808 um from the link's skid buffer, against 404 um), because B's placement was made again on the shorter outline.

Timing of the change
--------------------

Slack in ns at the endpoints that the change reaches, from ``eco/paths.tcl`` on the flow's extraction (``paths_base_*`` and ``paths_metal_*`` under each revision's ``metal`` folder). Before the change the spare flip-flops have no timed path.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - A slow setup before / after
     - A fast hold before / after
     - B slow setup before / after
     - B fast hold before / after
   * - flag flip-flop (``spare_capture_06_flop/D``)
     - none / 1.696
     - none / 0.254
     - none / 1.040
     - none / 0.277
   * - RUN_DONE bit (``spare_pktctl_02_flop/D``)
     - none / 5.627
     - none / 0.312
     - none / 5.092
     - none / 0.352
   * - ``out_data[11]``
     - 1.328 / 0.926
     - 0.230 / 0.230
     - 1.939 / 1.048
     - 0.234 / 0.234
   * - ``out_data[1]``
     - 1.882 / 1.297
     - 0.226 / 0.227
     - 1.702 / 1.204
     - 0.211 / 0.212
   * - ``out_data[0]``
     - 2.513 / 1.690
     - 0.247 / 0.247
     - 2.811 / 1.684
     - 0.211 / 0.211
   * - loads of the waiting-beat net (worst)
     - 2.458 / 1.696
     - 0.162 / 0.257
     - 1.875 / 0.648
     - 0.256 / 0.490
   * - whole design
     - 0.187 / 0.187
     - 0.037 / 0.037
     - 0.265 / 0.265
     - 0.070 / 0.070

The worst setup and hold slack of each revision and corner is unchanged by the change in the flow's timing.

Checks
------

- R22e: equiv passed (6 of 6 items, 182 s) against the synthesis of the patched RTL, and rtl passed (7 of 7 items, 2,734 s) against the patched RTL, both with scan held off. The changed netlist's two spare flip-flops were paired with the RTL's registers without any setting. rtl left 1,521 of 47,696 compare points to its random cycles (release 1.1 in R21: 1,517 next states), which found no difference.
- ``make scan-shift-eco`` and ``scan-shift-eco-b`` passed (137 s and 144 s): 8 chains of 1,838 and 1,839 cells. ``make check_floorplan_eco`` and ``check_floorplan_eco_b`` passed (58.5% and 63.6%), with 0 differences of B's kept pins and macros against A's. The IR feed points matched on both.
- ``make joins-eco`` was seen to fail on a copy of revision B's list in which one pin was changed.
- The hand-off views: the LEF abstracts equal release 1.1's, and ``coef_ready``'s setup arcs grow by up to 0.78 ns (A) and 1.23 ns (B) at the slow corner while its hold arcs shrink; every other arc moves by under 15 ps.
