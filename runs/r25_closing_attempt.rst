r25: closing run of release 1.1, stopped in detailed routing
============================================================

The closing run of release 1.1 was started from a clean clone of commit a51ff1b (the register gate
copies of run r24), with ``make signoff THREADS=8 RECORD=--record`` into an empty ``build/``. It
built synthesis to global routing as planned, and stopped in detailed routing: the router's repair of
its last violations, over the frame store memory ``u_fs_ram_1``, took 2 h 27 min for one round and
had not finished the next when the run was stopped to land this record. No ECO, view, sign-off run or
own check was reached, so ``runs/signoff.csv`` and ``views/`` stay release 1.0's, and release 1.1 is
not made.

Synthesis to global routing
---------------------------

The flow took 33 minutes from synthesis to the end of global routing. Before the tree,
``flow/clock_gate_clones.tcl`` reported:

.. code-block:: text

   Copied 58 of 58 register gates 994 times, one gate for each group of registers

so the layout has 1,052 register gates (run r24, on run r23's placement: 1,041). The tree balance
reported at the clock tree step, with placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - latest register
     - skew
     - delay buffers taken out
   * - ``clk_core``
     - 2.537 ns
     - 0.361 ns
     - 74
   * - ``clk_acq``
     - 1.782 ns
     - 0.256 ns
     - 33
   * - ``clk_gate``
     - 1.427 ns
     - 0.306 ns
     - 0
   * - ``clk_link``
     - 1.863 ns
     - 0.117 ns
     - 11

Global routing ended with no overflow. TopMetal1 carries 10.99% of its capacity over the block, but
over ``u_fs_ram_1`` and its edges (x 1,600 to 2,400 um, y 280 to 540 um) 1,766 of the 4,107
routing cells of TopMetal1 are at their capacity of two tracks, and none of Metal5. 118 nets have a
TopMetal1 guide over ``u_fs_ram_1``: the frame store's read data ``fs_rdata``, its ``beat_data``,
other frame store nets and two core clock nets. They cross the memory upright between the lower pair
``u_fs_ram_0`` and the logic above, and TopMetal1 is the only layer on which they can (Metal4 is
blocked over every memory, and Metal5 runs across).

Detailed routing
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Round
     - violations after it
     - time
   * - 0, optimization
     - 16,064
     - 6 min 24 s
   * - 1, optimization
     - 3,480
     - 6 min 42 s
   * - 2, optimization
     - 2,485
     - 5 min 48 s
   * - 3, optimization
     - 93
     - 3 min 28 s
   * - 4, guide repair
     - 59
     - 2 h 27 min 15 s
   * - 5, guide repair
     - not finished; 30% done after 1 h
     - stopped

Under 100 violations the router turns to guide repair, whose workers each take the whole global-route
guide of a net in a violation. A guide across ``u_fs_ram_1`` on TopMetal1 makes a worker that spans
the memory, and two such workers ran for more than an hour each on one thread apiece, with the
process at 7.9 GB.

To see the violations, the same global route was routed again in a work folder of its own, with the
router stopped after round 3 (``DETAILED_ROUTE_END_ITERATION=3``, 6 threads). It gave the same counts,
round by round, and its report places 55 of the 93 violations over ``u_fs_ram_1`` or at its upper
edge, between x 1,980 and 2,200 um:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Violation
     - over ``u_fs_ram_1``
     - elsewhere
   * - TopMetal1 shorts and spacing, between signal nets
     - 21
     - 1
   * - Metal5 shorts and spacing, between signal nets and to ``VDD`` and ``VSS``
     - 20
     - 1
   * - Metal4 shorts to ``VDD``, ``VSS`` and the Metal4 blockage over the memory
     - 14
     - 0
   * - Metal2 and Metal3 shorts and spacing, in small groups in the logic
     - 0
     - 36

For example:

.. code-block:: text

   Short  net:fs_rdata[99]  net:u_frame_store/beat_data[31]  (2185.91, 472.52) - (2187.55, 480.04) TopMetal1
   Short  net:net20280  net:clknet_5_21_0_gclk_core          (2193.47, 470.84) - (2195.11, 480.04) TopMetal1
   Short  net:VSS  net:u_frame_store/net18493                (2023.88, 306.40) - (2024.50, 306.49) Metal5

The cause is the crossing of ``u_fs_ram_1``: in that band every TopMetal1 routing cell is full, and a
wire that drops from TopMetal1 to Metal5 and Metal4 at the memory's edge lands among the supply straps.
Runs r14 to r23 routed the same crossing to zero violations in the optimization rounds. The gate copies
add clock nets in the band, and the new placement put more of the crossing into it; which of the two
tipped it was not measured.

Trial: fewer TopMetal1 tracks over the frame store
--------------------------------------------------

From a copy of this run's clock tree database (6 threads), global routing was run with half the
TopMetal1 tracks over each frame store memory (``set_global_routing_region_adjustment ... -layer
TopMetal1 -adjustment 0.5``, added to a copy of ``flow/route_blockages.tcl``; ``flow/fastroute.tcl``
is read at the floorplan step only, so a first attempt through it set nothing and gave no figure).
TopMetal1 demand fell from 12,859 to 5,057 and the wire length rose 4.2%, to 4,448,232 um, with no
overflow. Detailed routing left 72 violations after round 3 in place of 93: 1 on TopMetal1 (22), 9
Metal5 and 3 Metal4 shorts (35 on the two layers), and 59 on Metal2 and Metal3 (36). The trial was
stopped after that round. It moves the violations off TopMetal1 but does not end them, and its detours
were not timed, so it is not kept.

Not run
-------

The timing ECO, the views, the sign-off run, the own checks and the record. The work folder of this
run is not kept.

Next
----

The crossing of ``u_fs_ram_1`` is to be relieved and judged by the violations after round 3 of
detailed routing, which must end in the optimization rounds as in runs r14 to r23, before the closing
run is started again. The check that the region setting is read comes first.
