R26: the surviving mutants of release 1.2, and the CR-3 test
============================================================

The five mutants that release 1.2's sign-off runs left alive (mutant check of R24a) were each traced from the changed line to every reader of its value, and each run of the testbench was repeated on the mutant check's own instrumented build of the design (its ``+signoff_mutant`` numbering). None of them can be caught at the ports, so no test was added for them, and none has a proof: the equivalence jobs of the whole design on the same mutants (release 1.1's draw, numbers 3, 20, 30, 95 and 101 there) ended undecided at their budgets, and the clock-gate mutant differs at an idle SRAM's clock pin. The reasoning below is an argument, supported by a simulation probe, and not a proof.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port can differ
     - Probe over the 12 runs
   * - 3
     - slot 69 no longer ends column 6's span in ``u_rotparam.issue_span``, so ``column_ready[5]`` stays set
     - ``column_ready`` is read only by the column wait of the training controller. A pass reaches column 6 at least 129 issue cycles after the previous pass wrote its parameters, against a fixed latency of about 36 cycles from the write stage, so the interlock never acts and the stale bit is never needed.
     - least gap from the write of column 6 to its next read 96 cycles; no pass waited on any column
   * - 21
     - ``u_cg_basis`` enable stuck at 1
     - The extra edges of the basis clock come only while every control input of the unit is low. They change pipeline data that no control bit takes, and the SRAM macros' read registers with ``A_MEN`` low.
     - 7,968 to 94,873 extra edges per run, none with a control input of the unit set
   * - 30
     - ``state == IDLE`` stuck at 1 in ``u_rotparam.u_train_ctl.counting``
     - The cycle count restarts on a training start in any state, but a training start (one pulse per run, after alignment) never meets a busy training controller: initialization ends before the capture does, and a run leaves training only through its end, which returns the controller to idle.
     - 47 training starts, all with the controller idle
   * - 94
     - ``u_basis.y_request`` never reset
     - The register loads ``block_start``, which is held at 0 in reset, at the first adapt_clk edge in reset, with every root gate open. Its reader in the capture unit leaves reset two edges after ``adapt_rst_n`` rises, so it never sees the unreset value. Only ``test_mode`` high bypasses this, and the functional mode holds it low.
     - no difference at any port
   * - 100
     - the FINISH arm of ``u_capture.u_align.peak`` taken in every state
     - ``peak`` is read only by the PEAK result register at the end of the run. Between the end of alignment and the end of the run, ``best_metric`` and ``DELAY_CFG`` cannot change (a write of ``DELAY_CFG`` during a run is refused with BUSY), and an aborted run writes no result.
     - ``peak`` equal to the design's at each of the 43 run ends

The probe was a copy of the testbench with internal monitors, built from release 1.2's RTL beside the sign-off bench's SRAM models. It is outside the repository and outside the sign-off command, and its figures are those of the single build described here.

Two weaknesses follow from the table. The column interlock of the rotation-parameter unit never acts, so any change that only weakens it survives every draw, and only the RTL's assertions, which the mutant check removes, judge it. The result registers take the alignment outputs only at the end of the run, so a change that lets those outputs follow their inputs after the end of alignment is not seen either.

The CR-3 test
-------------

The design review's finding CR-3 had no test of a coefficient wait held through the end of training. Two cases now run at the end of the ``backpressure`` run, after its own checks, so that everything it caught before is caught in the same order.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - beat held across the end of training
     - continued case, two sets; ``coef_ready`` falls once 18 beats of the first set are taken and is released in phase 4
     - ``STATUS`` in phase 3 with the beat waiting has bit 11 set (0xa37); ``STATUS`` in phase 4 with the same beat waiting has it set (0xa39); the RUN_DONE word after the last beat (0x830) and ``STATUS`` between runs keep it; beats and results equal the model
   * - link held low across the end of training
     - short case, one set; ``coef_ready`` held low from phase 3, before any beat is offered, until 300 cycles after the first beat of the last set waits
     - ``STATUS`` before any beat has bit 11 clear although the run before set it; with the first beat waiting, phase 4 and bit 11 set; the RUN_DONE word (0x870) and ``STATUS`` after the run keep it

Each of the eight checks was seen failing once, with its expectation flipped in a copy of the testbench. A copy of the RTL whose flag ignores waits in phase 4 (the failure CR-3 is about) fails the second case, and the testbench of release 1.2 already failed it in six other runs. The first case relies on the link's two-beat output stage, which lets a set stop holding training while its last two beats still wait at the port, as the interface now states.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - instrumented build, no mutant
     - 12 of 12 BENCH PASS; ``update_cycles`` 137 as before
   * - instrumented build, mutants 3, 21, 30, 94, 100
     - 12 of 12 pass for each, with the testbench of release 1.2 and with the new one
   * - instrumented build, mutants 0, 1, 5, 11, 20, 27, 92, 93, 95, 104 (caught before, one or more for every run that catches)
     - each still caught, every failing run ending in BENCH FAIL
   * - sum of the 12 runs' times, least of three repeats on a loaded machine
     - 24.3 s before, 26.2 s after
   * - ``signoff run signoff/santorini_dpd_eco.toml --only lock,design,bench,coverage`` at commit 4ac19d7
     - bench 16 of 16 items (72 s), coverage 3 of 3 items; SIGNOFF PARTIAL, as ``--only`` gives

The release run R27 (commit b14611a) then ran the sign-off command's whole bench, coverage, gatesim and mutant checks with the new testbench: in revision B's run, gatesim 24 of 24 and mutants 27 of 30 and 18 of 20, with the same five survivors (``runs/r27-release-1-2.rst``).
