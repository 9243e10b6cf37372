R04 first whole sign-off run
============================

The sign-off command was run whole on the routed layout of the flow as committed in ed16171 (database and GDS written at the end of that flow), in both modes ``func`` and ``shift`` and at the slow, typical and fast corners, with ``-j 10``. It took 84 minutes. The IHP deck's extra rules were left out, as the configuration says. The verdict and each check are in ``r04/summary.txt``, which is cut from the run's report.

.. code-block:: text

   SIGNOFF FAIL santorini_dpd (not signed off): 27 passed; failed: structure, record; open: mutants
   FAIL  structure    fail latch: 1 latches not listed under [[allow]]: scan_lockup_0
                      fail drivers: 8 nets with drivers that can fight: scan_out[0] ... scan_out[7]
   ERROR record       runs/signoff.csv has no row for santorini_dpd

Every other check passed, among them the testbench on the synthesized and final netlists from random starts (gatesim, 24 items), equivalence with the synthesized netlist and with the RTL, crossings, DRC and LVS, antennas, grid, power and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func slow / typical / fast
     - +0.421 / +2.097 / +2.494 ns
   * - Hold slack, func slow / fast
     - +0.177 / +0.049 ns
   * - Setup and hold slack, shift slow / fast
     - +2.078 / +0.049 ns (setup slow, hold fast)
   * - Clock latency, skew, slew at register pins
     - 2.489 ns, 0.415 ns, 139.6 ps
   * - Power on the workload's adaptation window, typical
     - 111.0 mW (SRAMs 15.5 mW, clock 23.6 mW)
   * - Static IR drop, worst rail
     - 0.08% (0.99 mV)
   * - Wire length, vias
     - 7.48 m, 1,096,408
   * - Router and DRC violations
     - 0 and 0

Worst paths by the command's timing:

.. code-block:: text

   setup/func/slow   0.4206 ns  u_rotparam.u_reciprocal.tag[8][3] to u_rotparam.s_product_real[35]
   hold/func/slow    0.1767 ns  u_capture.u_fb_fifo.read_data[15] to u_capture.u_fb_bank_2.u_macro/A_DIN[15]
   hold/func/fast    0.0491 ns  fb_tdata[25] to u_capture.u_fb_stream.pin_data[25]
   setup/shift/slow  3.2021 ns  adapt_rst_n to u_cg_basis.u_cell/GATE

The latch is the scan lockup latch and is now listed under ``[[allow]]`` with its reason. The double drivers were a fault of the scan stitching: the RTL ties the scan outputs low, and when the stitch moved each port to the end of its chain, the buffer and tie cell of that constant stayed behind on a net named after the port, which the netlist written from the layout joined to the port again. The stitch now removes the unloaded driver cone (R05). The record check needs ``runs/signoff.csv`` from a run with ``--record``, which was not made, and stands in ``signoff/pending``.

The IR drop is computed with every TopMetal1 strap of the block fed, as the command does when no sources are given, so it says little about the chip's real feed points. Not checked in this run: the IHP extra DRC rules, and revision B.
