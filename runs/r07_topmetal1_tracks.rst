r07: TopMetal1 open, but unused
===============================

The whole flow on 4 threads (commit 7678a9e), with TopMetal1 open to signals and clocks and its tracks
3.78 um apart. The run was stopped in detailed routing once its global route was read.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   Metal4          586186         79946           13.64%
   Metal5          787186         88582           11.25%
   TopMetal1        69960           555            0.79%
   [INFO GRT-0018] Total wirelength: 4307414 um
       final |  ... |   -0.494 |  ... |     20 | u_fs_ram_3/rdata\[43\]$_DFF_P_/D

The global router hardly used TopMetal1, and the wire length stayed within 0.4% of r06's, so the frame
store's nets still went round the SRAMs. A global routing cell holds one or two TopMetal1 tracks at the
3.78 um pitch, and the stock reduction of 15% on Metal4 and above rounded them away.

The same clock tree database, routed globally again with no reduction on TopMetal1 (the setting now in
``flow/fastroute.tcl``), gave:

.. code-block:: text

   TopMetal1       116960          7899            6.75%
   [INFO GRT-0018] Total wirelength: 4082299 um
       final |  ... |    0.029 |  ... |      0 | u_fs_ram_3/rdata\[13\]$_DFF_P_/D

That global route was taken on as run r08.
