r02: sixteen lanes through placement
====================================

Synthesis, floorplan, global and detailed placement of commit f044ba4 on 8 threads, with the outline
sized for 52% utilization over the L.

Size and outline
----------------

``scripts/count_cells.py`` counted 44,480 logic cells and 7,772 flip-flops, 43.5% over the target of
31,000. Scan replacement swapped 7,700 flip-flops. The design then holds 866,514 um2 of cells and
985,476 um2 of SRAM, so an L core of 3,561,519 um2 gives 52%. ``scripts/check_floorplan.tcl`` read:

.. code-block:: text

   PASS outline                die 2406.72 x 1852.20 um, aspect 1.299 (target 1.3)
   PASS utilization            51.99% over the L (cells 866514 um2, macros 985476 um2, ...)
   PASS notch_empty            0 objects in the notch
   SKIP chains                 scan_in drives no flip-flop yet, so there is no chain to trace before stitching

Timing
------

.. code-block:: text

   TIMING slow  clk_core      setup    0.425  hold   -0.628
   TIMING slow  clk_acq       setup    2.956  hold    0.495
   TIMING slow  clk_gate      setup     8.51  hold    0.493
   TIMING slow  clk_link      setup    4.578  hold    0.493
   TIMING slow  asynchronous  setup    3.807  hold    0.623
   TIMING fast  clk_core      setup    5.082  hold   -0.257

Every clock meets setup with scan flip-flops, clock gates, OCV and uncertainty in. The core's worst
path is a correlator shadow register at +0.43 ns. The hold misses are the SRAM data inputs, which need
about 0.9 ns of hold and are left to hold repair after the clock tree.

The one failure is the link transmit port:

.. code-block:: text

   lnk_tx_valid (output)                  -0.49    2.74   -3.23 (VIOLATED)
   lnk_tx_data[28] (output)               -0.49    2.40   -2.89 (VIOLATED)

``lnk_tx_data`` and ``lnk_tx_valid`` came straight from the transmit FIFO storage, which the core clock
writes. The crossing bound of 8.51 ns less the 9.0 ns output budget leaves -0.49 ns, so no placement
can meet it. The fix is in the RTL: both outputs now come from link-clocked registers that only the
power-on reset clears, so a link reset still loses no word.
