R05 scan output drivers removed
===============================

After R04 the scan stitch was changed to remove the tied-off drivers of the scan outputs, and the flow was rerun from the stitch stage (``make ci-flow``, 4 threads, 619 s). The sign-off command was then run on that layout for the checks that the change could move.

.. code-block:: text

   PASS  structure    7 of 7 items passed (latches that are listed: 1)
   PASS  slack        39 of 39 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _168996_/A 2.772 ns (at most 2.507), _150018_/Y 2.763 ns
         fail slew/shift/slow_1p08V_125C: the same two pins

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - structure
     - 8 double drivers, 1 unlisted latch
     - pass
   * - Setup slack, worst (command)
     - +0.421 ns
     - +0.465 ns
   * - Hold slack, worst (command)
     - +0.049 ns
     - +0.053 ns
   * - Slew violations, slow corner
     - 0
     - 2 pins on one net

The placement moved with the removed cells, and one net from an ``a22oi_1`` (``_150018_``) to a single ``nand2_1`` load now runs past the upper lane bank, where the pin channels force a detour that the post-route repair did not buffer. It is listed in ``signoff/pending`` and is the next ECO. DRC, LVS, IR drop, power and gate-level simulation were not rerun on this layout.
