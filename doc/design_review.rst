Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows DR-1 to DR-19 come from the review of the plan, and rows SR-1 to SR-6 from a second reading of it. Test names are the testbench runs (``+test=NAME``, with ``+case=CASE`` for the model cases of ``tests/cases``), the model tests and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A separate projection pass that re-reads every entry needs at least 130 cycles an update at four lanes, and 159 with a six-cycle accumulator return, over the 150 limit.
     - high
     - The projection of update n + 1 is taken from the write stage of update n, so each entry is read once an update.
     - ``workload`` run (``FIGURE update_cycles``, held to 150 by the limits)
   * - DR-2
     - A row exponent that rises in mid-pass leaves the row's earlier entries at the old scale.
     - high
     - Exponents change only between passes, three guard bits cover one pass, and the next exponent is applied as a read-side shift.
     - lane overflow assertion; ``model`` runs on the exponent and continued cases
   * - DR-3
     - An adapter reset in mid-capture leaves the sample side running, and a one-cycle start pulse can be missed by sample_clk.
     - high
     - FIFOs, handshake and sample-side state form one capture reset group asserted by either reset; the start is a four-phase handshake issued only while the sample side reports idle and empty.
     - ``reset_adapter``, ``reset_sample`` and ``reset_sweep`` runs (each reset alone, over every cycle of the start handshake and of the status crossing, both together), ``random_start``
   * - DR-4
     - After an adapter reset the row exponents are lost while the mantissas persist, and a continued run would use a wrong factor.
     - high
     - Factor-valid flag cleared by the adapter reset; a continued start while it is clear is answered NO_FACTOR.
     - ``config`` run (nofactor case) and the continued start after each reset in ``reset_adapter``
   * - DR-5
     - Eight stacked capture banks with 80 um channels do not fit below the north strip of a core sized from the first synthesis.
     - high
     - Core sized from the projected final area; the floorplan script checks every macro against the strip.
     - floorplan check in CI
   * - DR-6
     - A core sized at 58% from first-synthesis area ends far above 58% after scan, tree, repair and hold cells.
     - high
     - Core sized from synthesis with scan flops plus 20% plus the hold reserve, and confirmed on a placed trial.
     - utilization script at placement, after the tree and on the final layout
   * - DR-7
     - The 512x64 read path leaves 0.3 ns, and leaf-to-leaf skew can take it.
     - medium
     - Each SRAM clocked from its own tap about 0.5 ns ahead of its pin registers.
     - slow-corner timing after the tree; skew report at SRAM clock pins
   * - DR-8
     - Metal5 straps at a regular pitch can miss the VDD! band of a 512x64.
     - medium
     - Metal5 straps placed per SRAM from its pin bands; via stacks at every crossing.
     - sign-off grid and ir checks; floorplan check of the straps over each band
   * - DR-9
     - The regressor register in the basis banks' pin channel needs twice the rows there, and a full copy in every lane adds 2,560 flops.
     - medium
     - Regressor on the engine side; each lane registers only its own rows' entries.
     - placement density map; cell count per unit
   * - DR-10
     - 4,096 updates with a delay of 40 pair transmit samples with feedback beyond the window.
     - medium
     - Update count bounded by the aligned window, clipped and reported in ``STATUS``.
     - ``backpressure`` run (``coef_ready`` low for 2,000 cycles mid-set, and longer than one snapshot interval) on the clip case (update count clipped at a delay of 1,000), model test of the full clipped run
   * - DR-11
     - The first update of a run uses the parameter table, error and regressor left from the previous run.
     - medium
     - Run prologue: regressor cleared and shifted, a projection-only pass and the first error.
     - ``model`` run on the continued case (a sample reset between the runs)
   * - DR-12
     - With ``coef_ready`` low mid-set, the rest of the set would carry later weights.
     - medium
     - Snapshot buffer filled from the weight write stage; training stalls at the next snapshot while it is busy.
     - ``backpressure`` run (``coef_ready`` low for 2,000 cycles mid-set, and longer than one snapshot interval)
   * - DR-13
     - A silent stretch grows the factor until the running sum saturates, and a non-unitary rotation then makes it diverge.
     - medium
     - An update whose sum saturated runs as a halving pass and is counted (see SR-2 and SR-3).
     - ``model`` run on the saturation case
   * - DR-14
     - Internally derived resets pass through scanned synchronizers and clear flops of the same chain during shift.
     - medium
     - ``test_mode`` forces every internally derived reset inactive.
     - scan shift simulation of every chain
   * - DR-15
     - A write whose ``tlast`` comes early writes the next header into a register.
     - medium
     - Framing by ``tlast`` alone; a write is applied at ``tlast`` only when the count matches.
     - ``packets`` run
   * - DR-16
     - A forgetting-factor write during training changes the scale between overlapping updates.
     - medium
     - Training registers shadowed at run start; writes and starts during a run answered BUSY.
     - ``packets`` run
   * - DR-17
     - FIFO data words cross with no exception, so timing sees edges 2 ps apart.
     - medium
     - Every crossing, data words included, bounded by a maximum delay with a hold false path.
     - sign-off timing and crossings in the functional mode
   * - DR-18
     - Revision B stitched again by placement would change the chain order.
     - low
     - Revision B keeps revision A's chain order and is proved equivalent with scan held off.
     - equivalence of revision B with the frozen netlist; scan shift simulation of revision B
   * - DR-19
     - The throughput limit of 150 cycles holds for four lanes only.
     - low
     - The limit is 600/``LANES`` and is locked again if ``LANES`` changes; it is locked at 300 cycles for two lanes.
     - as DR-1
   * - SR-1
     - Training minimizes d - w^H u, so the trained filter applies conj(w). Sending w to a predistorter that computes the sum of coefficient times term turns d = j y into an output of -j y.
     - high
     - The link carries conj(w), and the interface specification states that the predistorter uses no conjugation.
     - model test of one active term with d = j y; every coefficient set of the testbench is compared with the model's
   * - SR-2
     - With the saturated update discarded, a factor that grew over a long silent stretch saturates every later sum, and adaptation never resumes until a fresh start.
     - high
     - A saturated update halves the factor (c = cl = 1/2, s = 0), so repeated saturation shrinks it until the sum fits.
     - ``model`` run on the saturation case (four discards, then recovery)
   * - SR-3
     - After a discarded update the projection of the next update was already taken from the rejected rotation, and a last discarded update leaves the snapshot unfilled.
     - high
     - A saturated update still runs as a full pass with s = 0 and eps = 0 and writes factor and weights back, so projection, exponents and snapshot stay consistent.
     - ``model`` run on the saturation case
   * - SR-4
     - A sample reset cleared adapter-clock capture logic asynchronously while the adapter-side sequencer ran.
     - high
     - The sample reset reaches the adapter side only through a synchronizer, whose output clears the adapter-side capture logic synchronously; only the adapter reset clears it asynchronously.
     - ``reset_sample`` run, with the reset swept over every cycle of the start handshake
   * - SR-5
     - A projection-only prologue that writes nothing back loses a pending exponent shift, so a continued run starts with a row at twice its value.
     - high
     - The prologue pass writes every entry back with its pending shift applied and chooses new exponents.
     - ``model`` run on the continued case, whose first run ends with a pending shift in row 6
   * - SR-6
     - Rounding to nearest removes the forgetting-factor growth of the diagonal, which is under one LSB an update when lambda is close to 1.
     - medium
     - The factor is rounded stochastically with a specified pseudo-random dither, so sub-LSB growth is kept on average and the model matches the RTL.
     - model convergence run; every coefficient set of the testbench against the model

Release 1.2 change review
-------------------------

The change of release 1.2 (``STATUS`` bit 11 and the new ID) and its metal-only ECO plan were reviewed from the specification and the plan alone, by working cases through them cycle by cycle. Rows CR-1 to CR-18 give the findings. Where a finding proposed a change in release 1.1's behaviour, it is declined with its reason, because release 1.2 changes nothing but the bit and the ID. The testbench runs are those of the patched testbench. R22 is the ECO's layout runs and R22e the sign-off command's equivalence run on revision A's changed netlist (see the run table).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - CR-1
     - If ``coef_ready`` were taken in a flip-flop, a wait could show a cycle late, and a net formed from the registered ready could report a wait where the ports show none.
     - high
     - No fix needed. The link's skid buffer takes ``coef_ready`` without a register, and the tapped net is the complement of ``coef_valid`` and not ``coef_ready``, found by function. The interface now also gives the latency at the ports.
     - ``eco/taps.py`` function match; equivalence of the changed netlist with the patched RTL (R22e); the testbench's own copy of the flag, judged in every run (the mutant that sets the bit without ``coef_ready`` fails nine runs)
   * - CR-2
     - A sample reset early in a run might suppress the capture start, leaving the previous run's bit 11 in ``STATUS`` while RUN_ABORTED carries 0.
     - high
     - No fix needed. The run controller passes through its launch state in every accepted run, so the capture start pulse comes in the run's third cycle whatever the sample reset does, and the capture gate is open then.
     - ``reset_sample`` and ``reset_sweep`` runs (bit 11 is 0 in ``STATUS`` and RUN_ABORTED after a run that set it); the gate assertion in every run
   * - CR-3
     - The flag relies on the capture unit's clock enable staying open to the end of the run, including phase 4 with ``coef_ready`` held low.
     - high
     - Kept. ``enable_capture`` is set by the accepted start and cleared only when the run ends, so the gate is open from the second cycle to the end. The patched RTL asserts it wherever the flag can change. The packet controller's only ungated spare flip-flop holds the RUN_DONE bit, and the rotation-parameter unit's gate is closed at the capture start, which would need a third flip-flop for the RUN_ABORTED word.
     - gate assertion in every run (seen failing on two bad inputs); ``backpressure`` and ``model`` runs, which hold ``coef_ready`` low during training; two cases at the end of the ``backpressure`` run hold a wait through the end of training, one with a beat of the first set waiting from phase 3 into phase 4 and one with the link held low from training until the last set waits, and check bit 11 in ``STATUS`` and in the RUN_DONE word (each check seen failing on a flipped expectation)
   * - CR-4
     - A start accepted while a RUN_DONE waits behind a full output buffer can let the next run's RUN_DONE merge into it, so the first run's word is lost.
     - high
     - Declined as a change: it is release 1.1's event rule, and holding requests while an event waits would change release 1.1's behaviour. The interface now states the consequence and the exact merge window.
     - ``packets`` run (runs B and C: one RUN_DONE with the later run's word)
   * - CR-5
     - The long connection is chosen by nearness and has no stated timing criterion in either revision.
     - high
     - Every endpoint of the change is timed before and after at the slow and fast corners in both revisions, and the sign-off slack check judges the whole design. Revision B keeps revision A's cells so that the netlists are one.
     - ``paths_*`` reports of R22 (least setup slack of a new path 1.700 ns in A and 0.725 ns in B at the slow corner); the sign-off slack check
   * - CR-6
     - Release 1.1's scan patterns fail on release 1.2 parts, and the two unscanned flip-flops are unknown sources at capture.
     - high
     - The plan now says that the patterns must be generated again from each revision's changed netlist, with the two flip-flops as unknown sources.
     - ``make scan-shift-eco`` and ``scan-shift-eco-b`` (R22, every chain shifts)
   * - CR-7
     - The set and clear cycles are stated in internal events that the ports do not show.
     - high
     - The interface now gives the earliest STATUS word at ``pkt_out`` that can show a wait. The testbench judges each STATUS word over the cycles in which it can have been formed.
     - every run's STATUS check; ``packets`` run (the first word showing the wait is accepted two edges after the wait)
   * - CR-8
     - The RUN_DONE bit loads on every ``event_done``, so a body sent after its header was held could mix two runs.
     - medium
     - It loads exactly as release 1.1's other bits of the stored word do, so all bits of the word come from the same run.
     - equivalence of the changed netlist with the patched RTL (R22e); ``packets`` run
   * - CR-9
     - The tap list leaves out three nets, and random matching could take a wrong net for a rarely active select.
     - medium
     - The capture start and ``event_done`` are register outputs found by name, and the reset net is found on the packet controller's reset tree. A wrong net would fail the equivalence proof.
     - equivalence (R22e); ``test_taps_fails_when_a_function_has_no_net``
   * - CR-10
     - A spare flip-flop of the capture unit might be on the sample clock or the sample reset.
     - medium
     - Spare flip-flops of the capture unit take the output of ``u_cg_capture`` on adapt_clk, and the flag's reset is taken from the adapter reset tree.
     - equivalence and RTL checks compare each register's clock and reset (R22e)
   * - CR-11
     - Rerouting whole nets could change Via4 and Metal5 unseen, conflict with fill, and need antenna repair.
     - medium
     - ``checks/mask_layers.py`` compares every layer. Fill is the filler cells, which stay. The antenna check runs on the changed layout.
     - ``make mask-layers`` (7 layers differ, Via4 and Metal5 not among them, R22); antenna check 0 in both revisions (R22)
   * - CR-12
     - Equal lists of joined pins may be fragile in revision B, whose repairs differ.
     - medium
     - Revision B takes revision A's spare cells by name, and the change joins only pins that both revisions have.
     - ``make joins-eco`` (46 pins equal, seen failing on a changed list, R22)
   * - CR-13
     - "Slowed the run's training" is wrong for a wait on the last set only.
     - medium
     - The interface and the change list now say that the consumer slowed the run.
     - document change
   * - CR-14
     - "When its capture starts" could mean the sample side's start.
     - medium
     - The interface gives the cycle: the end of the run's third cycle, counting the cycle of the accepted start as the first.
     - ``reset_sample`` run (a STATUS read in the capture shows 0)
   * - CR-15
     - The order of a pending RUN_DONE and RUN_ABORTED is unspecified.
     - medium
     - The interface now states that RUN_DONE goes first, as in release 1.1.
     - not tested directly
   * - CR-16
     - The change list says the packets are unchanged, though the event words gain bit 11.
     - low
     - The change list now says that the packet formats are unchanged and the event words carry bit 11.
     - document change
   * - CR-17
     - The row on a write naming ``STATUS`` leaves out a start in the same packet.
     - low
     - Such a packet is refused whole, so the start does not happen.
     - ``packets`` run tests a write of ``STATUS`` alone and with ``DELAY_CFG``; a packet with ``CTRL`` and ``STATUS`` is not tested
   * - CR-18
     - The bits of a ``STATUS`` word might be sampled in different cycles.
     - low
     - Every bit of the word is read from registers in one cycle, through the same read path.
     - equivalence (R22e)
