Santorini-DPD integration notes
===============================

Santorini-DPD is one flat block, ``santorini_dpd``, on IHP SG13G2. It has two clocks, adapt_clk at 130 MHz and sample_clk at 122.88 MHz, which are asynchronous in the functional mode, and twelve SRAMs. The block ships in two revisions built from one netlist. Revision A has the outline below. Revision B is the same block with a full-width strip taken off its north edge, where the predistorter of the next stepping grows. The ports and their behaviour are given in the interface specification (Santorini-DPD interface), and this page gives what the chip needs to place, supply, clock, constrain and test the block.

Figures measured on a layout name the run that gave them, as listed in the run table. R21 is the make signoff from a clean checkout of commit ff85c2a, on the final layouts that it built; each revision's final DEF and netlist there have the same SHA-256 as those of the build folder in which R20 judged revision B. R10 and R11 are the older layouts of revisions A and B, before the register names and the spare cells of R16.

Outline
-------

Coordinates are in um from the south-west corner of the die, which is the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Die area
     - Utilization
   * - A
     - 2724.0 x 2094.12
     - (9.6, 7.56) to (2714.4, 2086.56)
     - 5.704 mm2
     - 58.5% (R21)
   * - B
     - 2724.0 x 1968.47
     - (9.6, 7.56) to (2714.4, 1960.91)
     - 5.362 mm2
     - 63.6% (R21)

Revision B's die height is 94% of revision A's, rounded down to the 5 nm grid, so the strip is 125.65 um high. No macro or macro halo lies in it and no west or east pin enters it, so revision B keeps every macro where revision A has it. The highest macro is the upper lane bank (``g_lane[1].u_lane.u_bank.u_macro``), whose north edge is at y = 1966.49, 1.98 um below revision B's north edge and 5.58 um above B's core, in the core inset. Its pins face south, so it has no halo on that side.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps. TopMetal2 belongs to the chip, which can route across the block on that layer alone.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the die from its edge, so a pin's centre lies 0.36 um inside the edge. Pins on the west and east edges are on Metal3 at a pitch of 1.68 um, and pins on the south and north edges are on Metal2 at a pitch of 1.92 um. The table lists each edge's pins in order, from south to north on the west and east edges and from west to east on the south and north edges. A bus takes one pitch per bit with bit 0 first. Positions are pin centres along the edge, the same in both revisions (R10 and R11, and again in the final layouts of R21, where the first and last pin of every group were read from the DEF and the revision comparison found 0 differences in the kept pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - First
     - Last
   * - west
     - ``fb_tdata[0]`` to ``fb_tdata[31]``
     - 927.78
     - 979.86
   * - west
     - ``fb_tvalid``, ``sample_clk``, ``sample_rst_n``
     - 981.54
     - 984.90
   * - west
     - ``tx_tdata[0]`` to ``tx_tdata[31]``
     - 986.58
     - 1038.66
   * - west
     - ``tx_tvalid``
     - 1040.34
     - 1040.34
   * - south
     - ``pkt_in_tdata[0]`` to ``pkt_in_tdata[31]``
     - 2500.80
     - 2560.32
   * - south
     - ``pkt_in_tlast``, ``pkt_in_tready``, ``pkt_in_tvalid``
     - 2562.24
     - 2566.08
   * - south
     - ``adapt_clk``, ``adapt_rst_n``
     - 2568.00
     - 2569.92
   * - south
     - ``pkt_out_tdata[0]`` to ``pkt_out_tdata[31]``
     - 2571.84
     - 2631.36
   * - south
     - ``pkt_out_tlast``, ``pkt_out_tready``, ``pkt_out_tvalid``
     - 2633.28
     - 2637.12
   * - north
     - ``coef_data[0]`` to ``coef_data[63]``
     - 1340.64
     - 1461.60
   * - north
     - ``coef_ready``, ``coef_valid``
     - 1463.52
     - 1465.44
   * - east
     - ``scan_en``, ``test_mode``
     - 1449.84
     - 1451.52
   * - east
     - ``scan_in[0]`` to ``scan_in[7]``
     - 1453.20
     - 1464.96
   * - east
     - ``scan_out[0]`` to ``scan_out[7]``
     - 1466.64
     - 1478.40

The north pins sit on the die edge of their revision, at y = 2093.76 in revision A and y = 1968.11 in revision B, with the same x positions and order in both. The west, east and south pins have the same coordinates in both revisions.

Supplies
--------

The block has one supply pair, VDD and VSS. The SRAMs' periphery and array supplies are both tied to VDD inside the block. The supply pins are TopMetal1 straps that run north to south over the full height of the die.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Centres
     - Count
   * - VDD
     - TopMetal1
     - 4.0 um
     - x = 29.6 + 75.6 k
     - 36 (k = 0 to 35)
   * - VSS
     - TopMetal1
     - 4.0 um
     - x = 67.4 + 75.6 k
     - 36 (k = 0 to 35)

VDD and VSS straps therefore alternate every 37.8 um. Below them the block has Metal1 rails along the rows and Metal5 straps from west to east, 2.0 um wide, with a strap of each net every 14 rows (52.92 um) and via stacks from Metal1 to TopMetal1 at every crossing. Over each SRAM the Metal5 straps are 2.0 um wide at a pitch of 30 um and join the SRAM's Metal4 supply pins. The chip connects to the TopMetal1 straps from its TopMetal2 grid.

Chip grid
---------

The block assumes that the chip feeds it from TopMetal2 straps that run west to east across it, 10 um wide, with VDD and VSS alternating every 90 um (each net at a pitch of 180 um). Measured from the block's south edge, the VDD straps are centred at y = 45 + 180 k um and the VSS straps at y = 135 + 180 k um. Each chip strap joins the block's TopMetal1 straps of its net where it crosses them, through TopVia2 arrays, so the block is fed at 432 points on VDD and 396 on VSS in revision A (12 VDD and 11 VSS chip straps across 36 straps of each net), and at 396 on each net in revision B, whose die ends below the twelfth VDD strap.

The static IR drop of the sign-off run is computed with the supply entering at exactly these crossings (``signoff/santorini_dpd.sources.toml``, written by ``flow/ir_sources.py`` from the final layout). The drop of the chip grid down to TopMetal2 is the chip's and adds to the block's. A chip grid with wider spacing moves the feed points apart, and the block's figure must then be computed again.

Clocks
------

Each clock enters at one port and is distributed by a buffered tree. adapt_clk ends in a root clock gate for each unit and lane, enabled by the packet controller, with gates inferred by synthesis below them. sample_clk has one root gate, which is opened only for a capture. A register or SRAM pin with no gate on its path is ungated. Between runs only the ungated part toggles. It is the clock trunk with 64 registers on adapt_clk (36 in the packet controller, 26 synchronizer and reset synchronizer stages, the capture-ready flag and the spare flip-flop ``spare_pktctl_02_flop``) and 22 registers on sample_clk (synchronizer and reset synchronizer stages) in both final layouts (R21).

The insertion delay is the latency from the clock port to the clock pins. The table gives the late arrival of the rising edge with the constraints' 5% derate on extracted parasitics, from the final layouts of both revisions (R21, the flow's clock and latency reports on the flow's extraction). The register counts include the 47 spare flip-flops. The functional and the shift mode's reports give the same register and SRAM figures at every corner (R21), since the constants of the shift mode do not change the clock network. Skew is the maximum less the minimum register latency. The flow's clock reports (``flow/clock_report.tcl`` and ``flow/clock_latency.tcl``, written for every mode and corner under each revision's ``eco`` folder by ``make timing timing_b``) give these figures and split the latency into trunk, root gates, branches and leaves.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Corner
     - Registers
     - Register min, mean, max (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
     - SRAM lead (ns)
   * - A
     - adapt_clk
     - slow
     - 13,532
     - 2.118, 2.295, 2.506
     - 0.388
     - 1.394 to 1.844
     - 0.553 to 0.947
   * - A
     - adapt_clk
     - typical
     - 13,532
     - 1.351, 1.458, 1.592
     - 0.241
     - 0.909 to 1.173
     - 0.343 to 0.584
   * - A
     - adapt_clk
     - fast
     - 13,532
     - 0.906, 0.979, 1.080
     - 0.174
     - 0.625 to 0.797
     - 0.220 to 0.376
   * - A
     - sample_clk
     - slow
     - 1,225
     - 2.315, 2.385, 2.437
     - 0.121
     - 
     - 
   * - A
     - sample_clk
     - typical
     - 1,225
     - 1.465, 1.521, 1.540
     - 0.075
     - 
     - 
   * - A
     - sample_clk
     - fast
     - 1,225
     - 0.991, 1.038, 1.060
     - 0.069
     - 
     - 
   * - B
     - adapt_clk
     - slow
     - 13,532
     - 2.039, 2.230, 2.475
     - 0.436
     - 1.481 to 1.982
     - 0.366 to 0.888
   * - B
     - adapt_clk
     - typical
     - 13,532
     - 1.306, 1.408, 1.552
     - 0.247
     - 0.964 to 1.240
     - 0.229 to 0.541
   * - B
     - adapt_clk
     - fast
     - 13,532
     - 0.869, 0.934, 1.026
     - 0.156
     - 0.665 to 0.818
     - 0.155 to 0.340
   * - B
     - sample_clk
     - slow
     - 1,225
     - 2.255, 2.274, 2.364
     - 0.109
     - 
     - 
   * - B
     - sample_clk
     - typical
     - 1,225
     - 1.440, 1.449, 1.466
     - 0.026
     - 
     - 
   * - B
     - sample_clk
     - fast
     - 1,225
     - 0.969, 0.993, 1.004
     - 0.035
     - 
     - 

Every SRAM is clocked by adapt_clk from a tap of its own ahead of the registers at its pins. The lead is the mean latency of those registers less the latency at the SRAM's clock pin. It is planned at about 0.5 ns at the slow corner and lies between 0.553 and 0.947 ns there in revision A and between 0.366 and 0.888 ns in revision B, by the flow's extraction of the final layouts (R21, ``make timing timing_b``, the clock reports). Where a tap is taken from a tree buffer weaker than the tap cell, that buffer is sized up to the tap cell: in revision B one ``sg13g2_buf_2`` in the capture unit's branch became an ``sg13g2_buf_8``, which brought that unit's port registers back within 0.24 ns of the mean. The lane banks' two clock pins, ``A_CLK`` and ``B_CLK``, share one tap.

At the slow corner revision A's mean adapter register latency of 2.295 ns is spent as 0.525 ns in the trunk up to the first gate, 0.216 ns in the root gates, 1.258 ns in the branches below them, 0.123 ns in inferred gates and 0.173 ns in the last buffer and its wires; revision B's 2.230 ns as 0.548, 0.253, 1.131, 0.125 and 0.173 ns (R21, the latency reports). Wire delay is 6.2% of it in both. The root gates stand at the ``adapt_clk`` pin, so that the trunk that toggles between runs is short, and the branches below them cross the die.

The chip's clock tree must count each clock port as a sink whose insertion delay is the block's mean register latency, because the port budgets below count from that time. In the shift mode both clock ports must be driven in phase. The block is timed with no skew between the two ports and a hold uncertainty of 0.05 ns, and at the slow corner its sample tree reaches its registers 0.090 ns later on average than the adapter tree in revision A and 0.044 ns later in revision B (R21).

Port budgets
------------

A port budget is the time that the chip takes of the period outside the block. At every corner it counts from the clock edge as it reaches the block's registers at that clock's mean latency, not from the edge at the clock port. An input delay of 3.3 ns, for example, lets data reach the pin 3.3 ns after that edge. In the constraints every input, the clocks included, is driven by an ``sg13g2_buf_4`` and every output drives 10 fF. Every minimum delay is 0 ns against the same edge. The budgets are the specification's and are locked for sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Input delay (ns)
     - Output delay (ns)
     - Mode
   * - ``tx_tdata``, ``tx_tvalid``, ``fb_tdata``, ``fb_tvalid``
     - sample_clk
     - west
     - 3.3
     - 
     - func, shift
   * - ``pkt_in_tdata``, ``pkt_in_tvalid``, ``pkt_in_tlast``, ``pkt_out_tready``
     - adapt_clk
     - south
     - 4.2
     - 
     - func, shift
   * - ``pkt_in_tready``, ``pkt_out_tdata``, ``pkt_out_tvalid``, ``pkt_out_tlast``
     - adapt_clk
     - south
     - 
     - 4.2
     - func, shift
   * - ``coef_ready``
     - adapt_clk
     - north
     - 3.1
     - 
     - func, shift
   * - ``coef_data``, ``coef_valid``
     - adapt_clk
     - north
     - 
     - 3.1
     - func, shift
   * - ``scan_in``
     - adapt_clk
     - east
     - 1.5
     - 
     - func
   * - ``scan_out``
     - adapt_clk
     - east
     - 
     - 1.5
     - func
   * - ``scan_in``
     - adapt_clk
     - east
     - 8.0
     - 
     - shift
   * - ``scan_out``
     - adapt_clk
     - east
     - 
     - 8.0
     - shift

The scan ports carry no data in the functional mode and are given a fifth of the period there so that no path is left untimed. In the shift mode they get a fifth of the 40 ns period, and the other ports keep their functional budgets. ``scan_en`` and ``test_mode`` are constant in each mode (0 in ``func``, 1 in ``shift``) and have no budget. Each reset port is bounded by one adapter period, 7.692 ns, from the port to every register that it reaches, without clock latency and with no hold check.

Resets
------

``adapt_rst_n`` and ``sample_rst_n`` are active low. They are asserted asynchronously and released through two-flop reset synchronizers of each clock. Each must be held low for at least 4 cycles of sample_clk (32.6 ns), alone or together with the other, and may be asserted with either clock stopped. The block must be reset after power-up. The interface specification, Resets, gives when ``pkt_in_tready`` and capture ready rise after the release, and what each reset clears.

Scan
----

Full scan uses eight chains from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by placement and balanced by length. They hold 14,710 scan cells, of which 1,225 are on sample_clk, and revision B keeps revision A's chains cell for cell.

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells each
     - Clocks
   * - 0
     - 1,838
     - the 1,225 sample_clk cells first, then adapt_clk cells after the lockup latch ``scan_lockup_0``
   * - 1
     - 1,838
     - adapt_clk
   * - 2 to 7
     - 1,839
     - adapt_clk

The lockup latch (``sg13g2_dllrq_1``) is open while sample_clk is low and holds the last sample_clk cell's bit for the first adapt_clk cell. No chain ends on the first stage of a synchronizer.

For shift, ``test_mode`` and ``scan_en`` are driven high and both clocks are driven in phase at up to 25 MHz. ``scan_en`` enables every clock gate and selects every scan cell's scan input. ``test_mode`` bypasses the reset synchronizers, so the reset ports reach the registers directly, forces the reset derived inside the block inactive, and holds every SRAM's enable low. In functional operation both are held low.

Spare cells
-----------

Both revisions carry the same 96 groups of spare cells (1,583 cells, 16,571 um2) for metal-only changes, spread over the standard-cell area of each unit in proportion to its logic. A group is named by its unit and number: ``spare_lane0_01`` to ``spare_lane0_26``, ``spare_lane1_01`` to ``_23``, ``spare_rotparam_01`` to ``_17``, ``spare_capture_01`` to ``_18``, ``spare_basis_01`` to ``_10`` and ``spare_pktctl_01`` and ``_02``. Its cells are ``_inv_a`` and ``_inv_b`` (``sg13g2_inv_1``), ``_inv_c`` (``sg13g2_inv_4``), ``_nand2_a`` and ``_nand2_b``, ``_nor2_a`` and ``_nor2_b``, ``_a21oi``, ``_a22oi``, ``_o21ai``, ``_xnor2``, ``_mux2``, and in even-numbered groups ``_flop`` (``sg13g2_sdfrbpq_1``), with tie cells ``_tie0`` to ``_tie3`` driving the nets ``_low0`` to ``_low3``.

Release 1.3 uses 22 of them in both revisions, the same cells by name. Release 1.2's change takes 14: the flip-flops ``spare_capture_06_flop`` and ``spare_pktctl_02_flop``, the gates of ``spare_capture_06``, ``spare_pktctl_01``, ``spare_pktctl_02`` and ``spare_basis_07`` listed in its run record, and the strong inverters ``spare_rotparam_16_inv_c`` and ``spare_rotparam_10_inv_c`` (R22). The run phase takes 8 gates of ``spare_pktctl_01``, ``spare_basis_05`` and ``spare_lane0_02`` (R30). The packet controller has no free flip-flop left. A change uses a spare gate by taking its inputs off the tie net and its output to the new load. The inputs are tied low, and the outputs are left open. Each spare flip-flop is clocked by its unit's gated clock (``adapt_clk`` in ``u_pktctl``), is held in reset with its data, scan enable and scan input tied low, and is in no scan chain. A change that uses one connects its ``RESET_B`` to the unit's reset and its data, and a change that must keep scan coverage stitches it into a chain. The spare gates are marked dont_touch in the layout database. The reports of the spare cells' stage give each group's place (run R16; ``build/flow/spares/spares.rpt`` and ``build/flow_b/spares/spares.rpt``).

Releases 1.2 and 1.3
--------------------

Release 1.2 adds ``STATUS`` bit 11 and the ID ``0x5344_5032`` (interface specification, Registers). Release 1.3 holds that change and makes the ``STATUS`` phase read 4, not 3, in the last cycle of a run's training (the plan, Changes after release 1.1). Both are changes of the metal and via layers alone, in both revisions. Every cell, fill cell and pin stays where release 1.1 put it, so the base layers and the LEF abstracts are those of release 1.1 (the abstracts are byte for byte the same, R22 and R30). The layers that differ from release 1.1's GDS are Metal1 to Metal4 and Via1 to Via3; Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every layer below Metal1 are unchanged (``make mask-layers``, R30).

For integration:

- No pin moves, and the ports, port budgets, clocks and resets are unchanged.
- ``coef_ready`` now also feeds the link flag through two repeaters, so its setup arcs in the Liberty views grow by up to 0.78 ns in revision A and 1.15 ns in revision B at the slow corner against release 1.1, to at most 0.83 ns and 2.02 ns, and its hold arcs shrink (R30's views, as committed). That is within the 4.59 ns that the specification's input budget of 3.1 ns leaves of the period, and sign-off times the port with positive slack. Every other arc moves by under 20 ps.
- The scan chains are unchanged, and the two spare flip-flops that the change uses are in no chain. The scan patterns of release 1.1 do not apply to release 1.3 parts, because the logic in front of the output buffer's bits 0 to 3 and 11 and of the event words' bits 1 to 3 has changed: the test program needs patterns generated from each revision's changed netlist, with the two unscanned flip-flops as unknown sources.
- Software tells release 1.1 from the later releases by ``ID``. Releases 1.2 and 1.3 read the same ``ID``.

The views of release 1.3 are in ``views/a`` and ``views/b``, and those of release 1.1 in ``views/release_1_1``.

The pictures show the new nets of release 1.3 over the macros of revision A (left) and revision B (right), from the first repeater below the coefficient link's skid buffer down to the flag and the packet controller, and the run phase's nets around the packet controller. They are generated by ``make picture_metal picture_metal_b`` (``eco/picture.tcl``) from the final DEFs of R30.

.. image:: release_1_3_a.png
   :width: 360

.. image:: release_1_3_b.png
   :width: 360

Revision B
----------

Revision B is built from revision A's netlist after scan stitching, with the chains in the same order, and is proved equivalent to it with scan held off. Its standard-cell placement, clock trees, grid and routing are made again on the shorter outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die height
     - 2094.12 um
     - 1968.47 um
   * - North pins
     - y = 2093.76
     - y = 1968.11, the same x positions and order
   * - West, east and south pins
     - as listed above
     - the same coordinates
   * - Macros
     - as placed
     - the same placement
   * - TopMetal1 straps
     - full die height
     - the same x positions, full die height of B
   * - Utilization
     - 58.5% (R21)
     - 63.6% (R21)
   * - Clocks, port budgets, resets, scan
     - as above
     - the same constraints

Revision B's clock tree is built again on its own placement, so its insertion delays differ slightly from revision A's, as the clock table gives.
