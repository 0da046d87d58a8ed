r01: first synthesis at 32 lanes
================================

The whole RTL was synthesized by the flow (Yosys with ``ABC_AREA = 1``, hierarchical) at the plan's
32 lanes and taken through detailed placement on the plan's 3.43 mm2 L.

Result
------

``scripts/count_cells.py`` on ``1_2_yosys.v`` counted 65,339 logic cells (buffers and ties aside) and
9,940 flip-flops, 2.1 times the 31,000-cell target. The correlator lanes alone took 33,100 cells, about
1,035 each. The other units together came to about 32,000, against the plan's 13,000.

============================  ============  =================
Unit (plan's row)             Plan, cells   Synthesis report
============================  ============  =================
Correlator                    18,000        33,388
Residual and update           4,500         12,195
Pattern ring                  800           3,032
Frame store and core control  2,000         6,554
Link domain                   2,000         4,404
Ingest and extraction FIFO    1,100         3,602
Transmit FIFO                 700           3,035
Gate sequencer                800           1,154
============================  ============  =================

The third column is the synthesis report's cell count of each unit, buffers included.
Every row is off by more than 5%, so the lane count and the outline were
reworked before any further placement. Synthesis of the deconvolver alone with the kit's slow Liberty
gave 825 cells a lane and 33,700 cells at 32 lanes, against 50,200 for the same units in the flow, so the count depends on the mapping script by about
a third. The flow's count is the one used, because it is the netlist that the flow places.

Decision
--------

The accepted range is 16 to 48 lanes, and 16 lanes come nearest the target. LANES was set to 16
(``rtl/vostok_pkg.sv``). The frame then takes at most 270,336 core cycles against a period of 296,100.
