Runs
====

Each run that decided something has a record here. Figures are at the slow corner unless stated. Runs that end at a flow stage give the flow's own extracted timing of their last database, and sign-off runs give the sign-off command's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Std-cell util.
   * - R01 trial synthesis, 4 lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 209,791
     - 
   * - R01 trial synthesis, 2 lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 148,498
     - 
   * - R02 first placement
     - detailed placement
     - -0.55
     - -4.01
     - -0.67 (ideal clocks)
     - 
     - 
     - 137,512
     - 49.2%
   * - R03 routed, repair at 0.3 ns margin
     - detailed routing
     - 0.045
     - 0.00
     - 0.042 (fast)
     - 0
     - 0
     - 131,673
     - 57.9%
   * - R04 first whole sign-off
     - sign-off, all checks
     - +0.421
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 131,661
     - 57.9%
   * - R05 scan output fix, rerouted
     - sign-off, layout checks
     - +0.465
     - 0
     - +0.053 (fast)
     - 0
     - 0
     - 131,661
     - 57.7%
   * - R06 gaps behind banks blocked, post-route ECO (A)
     - post-route ECO
     - +0.147
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 
     - 
   * - R08 clock tree trial: gates held, no buf_2 (A)
     - post-route ECO
     - +0.192
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 
     - 
   * - R09 clock tree trial: gates held, sample tree shorter (A)
     - post-route ECO
     - +0.113
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - 
     - 
   * - R10 root gates held at the pin (A)
     - post-route ECO
     - +0.139
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 152,470
     - 58.1%
   * - R11 revision B on the shorter outline (B)
     - post-route ECO
     - +0.211
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 153,637
     - 63.5%
   * - R12 whole sign-off of revision A
     - sign-off, all checks: SIGNOFF PASS
     - +0.400
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 152,470
     - 58.1%
   * - R13 whole sign-off of revision B
     - sign-off, all checks: rtl fails
     - +0.539
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 153,637
     - 63.5%
   * - R14 release run of revision B
     - sign-off --release: rtl fails (command's fault)
     - +0.539
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 153,637
     - 63.5%
   * - R15 clean rebuild, release run of revision A
     - sign-off --release: rtl fails (command's fault)
     - +0.400
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 152,470
     - 58.1%
   * - R16a spare flip-flops on the adapt_clk trunk (A, B)
     - post-route ECO
     - -0.182 (A), -0.492 (B)
     - -6.199 (A), -10.264 (B)
     - -0.698 (A, func slow)
     - 0
     - 0
     - 
     - 
   * - R16b spare flip-flops on their unit's clock (A, B)
     - post-route ECO
     - +0.189 (A), +0.134 (B)
     - 0
     - -0.027 (A, fast), +0.062 (B, fast)
     - 0
     - 0
     - 
     - 
   * - R16c ECO port delays from the reference on extracted wires (A, B)
     - post-route ECO
     - +0.189 (A), +0.134 (B)
     - 0
     - +0.063 (A, fast), +0.068 (B, fast)
     - 0
     - 0
     - 
     - 
   * - R16e spare groups named by unit, tie nets apart (A, B)
     - post-route ECO
     - +0.187 (A), +0.089 (B)
     - 0
     - +0.037 (A, fast), +0.066 (B, fast)
     - 0
     - 0
     - 
     - 58.5% (A), 63.4% (B)
   * - R17 whole sign-off of revision A, --record
     - sign-off, all checks: SIGNOFF PASS
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 58.5%
   * - R18a whole sign-off of revision B (R16e layout), --record, stopped
     - sign-off: clocks (port skew 0.553 ns) and frozen (1,404 logic changes) fail
     - +0.089 (flow)
     - 0
     - +0.066 (fast, flow)
     - 0
     - 0
     - 
     - 63.4%
   * - R18b revision B keeps A's logic, tap buffer sized
     - post-route ECO; sign-off frozen and clocks pass
     - +0.265
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 
     - 63.6%
   * - R18c release run of revision A (R17 layout)
     - sign-off --release: SIGNOFF PASS
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 58.5%
   * - R19 whole sign-off of revision B (R18b layout), --record
     - sign-off, all checks: SIGNOFF PASS
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 63.6%
   * - R20 release run of revision B (R18b layout)
     - sign-off --release: SIGNOFF PASS
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 63.6%
   * - R21 make -j4 signoff --release from a clean checkout of ff85c2a, revision A
     - layouts from an empty build folder, project checks, sign-off --release: SIGNOFF PASS
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 58.5%
   * - R21, revision B
     - sign-off --release: SIGNOFF PASS
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 synthesized
     - 63.6%
   * - R21s serial make views views_b from a clean checkout of ff85c2a
     - both layouts and views, 1,474 s; DEF, netlists and views equal to R21's, GDS equal but for dates
     - as R21
     - as R21
     - as R21
     - 0
     - 0
     - 131,661 synthesized
     - 58.5% (A), 63.6% (B)
   * - R22 metal-only ECO of release 1.2 on R21's layouts, revision A (trial c)
     - metal-only change routed, 38 nets, 14 spare cells; flow timing
     - +0.187 (flow)
     - 0
     - +0.037 (fast, flow)
     - 0
     - 0
     - 131,661 synthesized, none added
     - 58.5%
   * - R22, revision B
     - metal-only change routed, the same 14 spare cells
     - +0.265 (flow)
     - 0
     - +0.070 (fast, flow)
     - 0
     - 0
     - 131,661 synthesized, none added
     - 63.6%
   * - R23 make -j4 signoff --record from a clean checkout of bdcd79d (release 1.2)
     - base layouts rebuilt equal to R21's (SHA-256); revision A's sign-off stopped after electrical failed (a fanout of 9)
     - 
     - 
     - 
     - 0
     - 
     - 131,661 synthesized, none added
     - 58.5%
   * - R24a signoff --record of release 1.2, revision A (commit 98e04bc)
     - SIGNOFF PASS, 31 checks; frozen base layers, 41 nets rerouted
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 58.5%
   * - R24b, revision B
     - SIGNOFF PASS, 31 checks; frozen base layers, 43 nets rerouted
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 63.6%
   * - R25 make -j4 signoff --release from a clean checkout of b2f7872 (release 1.2)
     - revision A: SIGNOFF FAIL, size, equiv and gatesim without files.synth (make did not build it); stopped
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 58.5%
   * - R26 surviving mutants of release 1.2 on the mutant check's build, and the CR-3 test
     - 5 survivors traced, none observable at the ports, no proof; CR-3 test added, bench and coverage pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R27a make -j4 signoff --release from a clean checkout of b14611a (release 1.2), revision A
     - killed for memory inside the make; repeated alone in the same build folder: SIGNOFF PASS, 32 checks; frozen base layers, 41 nets rerouted
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 58.5%
   * - R27b, revision B
     - SIGNOFF PASS, 32 checks; frozen base layers, 43 nets rerouted
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 63.6%
   * - R29a make -j4 signoff --release from a clean checkout of 5f8dfd6 (release 1.2), revision A; make exit 0 in 158 min
     - SIGNOFF PASS, 32 checks; frozen base layers, 41 nets rerouted; project checks pass
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 58.5%
   * - R29b, revision B
     - SIGNOFF PASS, 32 checks; frozen base layers, 43 nets rerouted; project checks pass
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 63.6%
   * - R30a metal-only change of release 1.3 on R21's base layouts, revision A; signoff --only (all but the function checks, DRC and LVS)
     - 26 of 27 checks passed (rebuilt, then passed with the new views); frozen base layers, 56 nets rerouted
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added; 22 spares used
     - 58.5%
   * - R30b, revision B
     - 23 of 24 checks passed (goals, left without the bench); frozen base layers, 58 nets rerouted
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 placed, none added; 22 spares used
     - 63.6%
   * - R31a make -j4 signoff --release from a clean checkout of fc70ea0 (release 1.3), revision A; make exit 0 in 104 min
     - SIGNOFF PASS, 32 checks; frozen base layers, 56 nets rerouted; project checks pass
     - +0.528
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 58.5%
   * - R31b, revision B
     - SIGNOFF PASS, 32 checks; frozen base layers, 58 nets rerouted; project checks pass
     - +0.564
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 131,661 placed, none added
     - 63.6%
