R16 register names for the rtl check, and spare cells
=====================================================

R16 lays out both revisions again, from a netlist whose registers the sign-off command's rtl check can pair by name, and with spare cells for metal-only changes. It took five layouts of both revisions (trials a to e, ``make -j2 views views_b`` at 8 threads, 12 to 25 minutes each), each judged by the flow's own extracted timing of the final database.

Cause of the rtl misses
-----------------------

The rtl check reads the RTL with Yosys and read_slang (its scripts ``rtl/read_slang-written/read.ys`` and ``read_slang-optimised/read.ys`` in the run's folder). That reading names the bits of an unpacked array over the whole array: ``g_lane[0].u_lane.address`` is one 40-bit vector, ``address[0]`` to ``address[39]``. Synthesis read the RTL with its default array naming, which names them by element and bit (``address[1][0]``). The script ``read_slang-written/read.ys`` of the release run R15 was run again as written, and the names of its registers were compared with the register instance names of the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Registers
     - Names that the check's reading lacks
   * - default naming (R10 to R15)
     - 14,710
     - 7,265, all of them named in two or three dimensions
   * - ``-arrays registers``
     - 14,710
     - 0

These 7,265 are the registers that R13 to R15 reported unpaired. R12 passed on the check's first reading of the RTL; the failing runs fell back to the optimised reading (its folder appears in their output), where a register without a partner by name is reported as a difference. The cause was the project's naming, not the command, and the 'tool:' rows that blamed the command were wrong.

Synthesis now reads the RTL with ``-arrays registers`` (``tools/synth.tcl``). The names alone change. The new netlist has the same 131,673 cells, 14,710 registers, 3,554,242.561 um2 and pre-layout slack figures as before, and with the names taken out its text is the same as the old one's. ``make equivalence`` proves it equal to the RTL in 82 s once the reference names its arrays the same way (``--names flat``); with the old reference naming it found no relation between the registers and stopped at its 2,400 s budget with 15,888 points undecided.

Spare cells
-----------

``flow/spares.tcl`` adds 96 groups of spare cells after global placement (``doc/plan.rst``, Spare cells). The trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - A setup / hold (ns)
     - B setup / hold (ns)
     - adapt_clk skew, slow (A, B)
   * - layout before R16 (R12, R13)
     - 
     - +0.400 / +0.080
     - +0.539 / +0.079
     - 0.392, 0.401 ns
   * - a
     - spare flip-flops on the ``adapt_clk`` trunk
     - -0.182 / -0.698 (func, slow: output ports)
     - -0.492 / +0.062
     - 1.023 ns (A)
   * - b
     - spare flip-flops on their unit's gated clock
     - +0.189 / -0.027 (func, fast: ``coef_data`` outputs)
     - +0.134 / +0.062
     - 0.678, 0.377 ns
   * - c
     - the ECO sets the port delays again from the reference register chosen on extracted wires
     - +0.189 / +0.063
     - +0.134 / +0.068
     - 
   * - d, e
     - groups named and placed by unit in both revisions; tie nets named apart from their tie cells
     - +0.187 / +0.037
     - +0.089 / +0.066
     - 0.388, 0.902 ns

Trial a put the 48 spare flip-flops on the ``adapt_clk`` trunk, which until then held only the root clock gates and the ungated registers of ``u_pktctl`` near the clock pin. The tree builder then spread the trunk over the whole die, and a branch of ``u_capture``'s tree came out with an ``sg13g2_buf_2`` of 0.62 ns driving ``buf_16`` stages: registers on it were clocked up to 3.02 ns, against a mean of 2.19 ns, and the output ports counted from such a register missed hold by 0.70 ns. Each spare flip-flop now takes its unit's gated clock, and the trunk is as before.

In trial b, the flow's own timing of revision A in one corner a session found output ports of ``coef_data`` short of hold at the fast corner, by 0.027 ns at worst and 0.504 ns in total, while the ECO's session, with both corners, had them at +0.044 ns. The ECO reads the SDC before the extracted parasitics, so the SDC's ``at_mean_arrival`` chose the port budgets' reference register on estimated wires. The ECO now sets the port delays again after reading the parasitics, from the register chosen on them, and lowers the ``-min`` delays for its hold repair by any gap between that register's fast arrival and the fast mean, which sign-off's own sessions use (the log gives both; the gap was 0.000 to 0.010 ns). Revision A then met hold with +0.063 ns.

Trial d named every group by its unit, so that revision B, which reads revision A's netlist, places each group in the unit that its name gives: in trial c, revision B had apportioned the groups again on its own netlist and put some of A's lane 1 groups into ``u_rotparam``. The first clean-checkout attempt on trial d (commit c66f482) stopped both sign-off runs at once: the command does not take ``--release`` and ``--record`` together, since a release compares its figures with the record, which has to be written first in a run of its own. A probe of the rtl check alone on trial d (``--only rtl``, out folder ``rtl-probe``) failed in 65 s, because each tie net bore its tie cell's name and Yosys refuses a cell and a net of one name. Trial e names the nets apart (``spare_..._low0`` for ``spare_..._tie0``), and its layout is otherwise the same as trial d's: the same timing, views and utilization.

Trial e's figures (the flow's extracted timing, slow corner unless stated):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, func slow / shift slow
     - +0.187 / +1.303 ns
     - +0.089 / +1.191 ns
   * - Hold, func fast / shift fast
     - +0.037 / +0.036 ns
     - +0.066 / +0.076 ns
   * - Router violations
     - 0
     - 0
   * - Utilization (``make check_floorplan_final``, ``make check_floorplan_b``)
     - 58.5%
     - 63.4%
   * - Cells added by the post-route ECO
     - 1,075
     - 276
   * - Kept pins and macros of B against A
     - 
     - 0 differences (158 kept pins, 68 north pins, 12 macros)

``make equivalence`` and ``make equivalence-b`` prove trial e's final netlists equal to the RTL with scan held off in 86 s and 89 s, and ``make equivalence-bad`` finds its inverted gate (650 s).
