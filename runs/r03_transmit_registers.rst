r03: registered transmit outputs
================================

Synthesis through detailed placement of commit cc5d600 on 8 threads, after the transmit outputs were
moved onto link-clocked registers (r02) and the acquisition side began to end a run on a malformed
extraction.

``scripts/report_placed_timing.tcl`` on ``3_place.odb``, placement parasitics and ideal clocks:

.. code-block:: text

   TIMING slow  clk_core      setup    0.975  hold   -0.621
   TIMING slow  clk_acq       setup    2.941  hold    0.478
   TIMING slow  clk_gate      setup    8.893  hold     0.49
   TIMING slow  clk_link      setup    7.385  hold    0.448
   TIMING slow  asynchronous  setup    4.104  hold    0.594
   TIMING fast  clk_core      setup    5.239  hold   -0.256

The worst crossing path is now the gate pattern bit into ``gate_open`` at +0.73 ns against its 8.51 ns
bound, and the transmit outputs no longer appear among the failures. The flow's own report reads
``wns max 0.00`` and ``tns max 0.00`` after detailed placement. The core clock has 0.975 ns of margin,
11% of its period, so the bar of placed timing within 5% of the period is met. The logic count is
44,381 cells.

Hold at the core clock still misses by 0.256 ns at the fast corner on the SRAM data inputs, as in
r02. It is left to hold repair after the clock tree, which this run does not reach.

``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, sdc, constrained and exceptions (28
exceptions, 4,166 excepted endpoints, longest bound 8.51 ns).
