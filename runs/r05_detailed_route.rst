r05: first detailed route
=========================

Detailed routing of the r04 database (commit 928a29f) on 8 threads, with signals allowed up to
TopMetal1. The run was stopped in its twelfth optimization pass, after 34 minutes, because the count
of violations had stopped falling by much and each pass took longer than the one before.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13764.      (pass 0, 2:32)
   [INFO DRT-0199]   Number of violations = 3717.       (pass 3)
   [INFO DRT-0199]   Number of violations = 2884.       (pass 7, 0:42)
   [INFO DRT-0199]   Number of violations = 2369.       (pass 10, 6:54)
   [INFO DRT-0199]   Number of violations = 2152.       (pass 11, 11:50)

Cause
-----

The violations of pass 10 (``5_route_drc.rpt-10.rpt``), grouped by kind, layer and the nets involved:

.. code-block:: text

   875  Short          Metal4     signal against VDD or VSS
   264  Metal Spacing  Metal5     signal against VDD or VSS
   203  Short          Metal5     signal against signal
   148  Cut Spacing    Via4       signal against VDD or VSS
   132  Short          Metal5     signal against VDD or VSS
   121  Metal Spacing  TopMetal1  signal alone
   114  Short          Metal4     clock against VSS
   103  Metal Spacing  Metal4     signal against an SRAM's obstruction

Every violation lies over the four frame store SRAMs at the right edge, and 129 nets take part, all of
them frame store data, SRAM read data or core clock leaves. The global router had sent these nets
across the macros on Metal4, between the SRAMs' upright Metal4 supply pins, and on TopMetal1 between
the supply straps. Metal4 over an SRAM carries the macro's own supply pins and the vias of the Metal5
macro grid every 20 um, which leaves the detailed router no legal path.

Fix
---

The flow now places a Metal4 routing blockage over every SRAM before global routing
(``flow/route_blockages.tcl``), so wires cross a memory on Metal5 only, between its straps. Signals end
at Metal5 (``MAX_ROUTING_LAYER``), since TopMetal1 carries the supply straps that are the block's pins,
and the notch obstructions and the floorplan check follow the block's own top layer, TopMetal1
(``BLOCK_TOP_LAYER``). Global routing before the change used 11% of TopMetal1's capacity and 11% or less
of Metal4 and Metal5, so the wires it moves fit.

Run r06 takes the whole flow from synthesis with these settings.
