r26: TopMetal1 at its own pitch, and the closing run of release 1.1
===================================================================

Run r25 stopped in detailed routing: after the router's four optimization rounds, 55 of its 93
violations lay over ``u_fs_ram_1``, where the frame store's nets cross the memory upright on
TopMetal1, and the router's guide repair of those nets took 2 h 27 min a round. This run finds a
cause in the TopMetal1 tracks, tries the fix on run r25's clock tree database, and then makes the
closing run of release 1.1 with it.

Cause
-----

``flow/make_tracks.tcl`` spaced the TopMetal1 tracks 3.78 um apart (run r05, against the platform's
2.28 um, which broke spacing). The technology LEF gives the layer a pitch of 3.28 um, its width of
1.64 um plus its spacing of 1.64 um, and a TopVia1 pad is 1.5 um wide, narrower than the wire, so
neighbouring tracks at 3.28 um keep their spacing. The 3.78 um grid therefore left 13% of the
layer's tracks unused, on the only layer on which a wire can cross a memory upright. In run r25's
global route, 1,766 of the 4,107 TopMetal1 routing cells over ``u_fs_ram_1`` and its edges were at
their capacity.

Trials on run r25's clock tree database
---------------------------------------

Each trial copied run r25's ``4_cts.odb``, set the change in a pre-global-route hook beside
``flow/route_blockages.tcl``, and routed with ``DETAILED_ROUTE_END_ITERATION=3`` on 7 threads, so
that it is judged by the violations after the router's optimization rounds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - TopMetal1 cells full over ``u_fs_ram_1``
     - wire length
     - violations after round 3
   * - run r25 as built (3.78 um)
     - 1,766 of 4,107
     - about 4,269,000 um
     - 93: 55 over ``u_fs_ram_1`` (TopMetal1, Metal5, Metal4), 36 on Metal2 and Metal3
   * - TopMetal1 at 3.28 um
     - 1,195 of 4,107
     - 4,273,912 um
     - 99: 10 over ``u_fs_ram_1``, 18 over the other frame store memories, 71 on Metal2 and
       Metal3 in the logic
   * - TopMetal1 at 3.28 um and a layer adjustment of 0.15
     - not read
     - 4,475,491 um (+4.8%)
     - stopped at global route: the adjustment rounds one of two or three tracks away in each cell,
       TopMetal1 demand fell to 4,036, and the nets went round the memories

The 3.28 um tracks cut the violations over ``u_fs_ram_1`` from 55 to 10 on the same placement. Most of
the 71 on Metal2 and Metal3 are spacing at the clock pins of registers on the leaf nets below the
register gate copies, which carry the tree builder's non-default rule (double spacing, 0.42 um on
Metal2); those nets are short, and their repair is quick. The change went into
``flow/make_tracks.tcl`` (commit 3eb196e), which the floorplan step reads, so the closing run below
places anew with it: the placer's routability estimate reads the tracks.

A third trial, on this run's own clock tree database with TopMetal1 at 3.28 um and a region
adjustment of 0.34 over each frame store memory, lengthened the wire by 3.9% at global route
(4,420,202 um against 4,255,502 um) and was stopped once the closing run had routed without it.

Closing run
-----------

``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 3eb196e into an empty
``build/``, started at 15:00.

Global route: no overflow, wire length 4,255,502 um. 139 nets have a TopMetal1 guide over
``u_fs_ram_1``, and 1,527 of the 4,107 TopMetal1 cells there are full.

Detailed route, by round:

.. code-block:: text

   0  optimization  15,979
   1  optimization   3,236
   2  optimization   2,234
   3  optimization      49
   4  guide repair      12
   5  guide repair      12
   6                     0

The antenna repair that follows routed its changes again to zero violations twice, and the routed
database has no antenna violation.

Clock tree and timing before the ECO
------------------------------------

``flow/clock_gate_clones.tcl`` copied the 58 register gates 1,002 times (1,060 gates). The tree
balance at the clock tree step, placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - latest register
     - skew
     - delay buffers taken out
   * - ``clk_core``
     - 2.563 ns
     - 0.427 ns
     - 24
   * - ``clk_acq``
     - 1.779 ns
     - 0.183 ns
     - 35
   * - ``clk_gate``
     - 1.418 ns
     - 0.292 ns
     - 0
   * - ``clk_link``
     - 2.066 ns
     - 0.297 ns
     - 2

On the sign-off extraction of the routed database the ECO read setup -0.08 ns and hold -0.31 ns in
the functional mode before its repair, and +0.29 ns and +0.03 ns after it (setup repaired to the
0.1 ns margin). Its ``repair_design`` buffered 15 nets over the fanout limit with 190 buffers.

Timing ECO: routing does not end
--------------------------------

``flow/eco.tcl`` unroutes every net whose pins or cells changed and every net on a memory or block
pin, because the router cannot read back its own access to those off-grid pins (DRT-1010): 3,576
nets, 3,231 of them routed. Routing them again went:

.. code-block:: text

   round  0   6,689        round  4   69        round 10   14
   round  3     154        round  5   56        rounds 11 to 63   2 to 16

and ended after round 63 with 7 violations, in 1 h 35 min. Round 58 alone took 25 minutes. The
antenna repair that follows added diodes and routed again: 167, 29, 18, 15, and 9 violations after
round 63. The unrouted nets include those on every memory pin, so the frame store's nets at the memories' channels
are routed again with everything else in place.

Trial: new global routes for the last violations
------------------------------------------------

On a copy of this run's ECO inputs (7 threads), ``flow/eco.tcl`` stopped the router after round 10
(14 violations on 15 nets, the same counts as above), reconnected the 15 nets' pins inside an
incremental global route so that they got new guides, and routed again. The second routing went 241,
82, 103, 98 and 87 in its first rounds, far above the 14 it started from, and was stopped. The trial
is not kept.

Probe: routing the routed database as it is
--------------------------------------------

The unrouting of every net on a memory or block pin goes back to run r08 (DRT-1010, the router's own
diagonal access to off-grid pins, which it could not read back). To see whether the router of this
machine still needs it, ``detailed_route`` was run on this run's ``6_final.odb`` of the flow, with every
wire in place and nothing changed (7 threads). It read the wires without DRT-1010, and stopped at the
end of its first round with DRT-1231 on two memory pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fs_ram_1/u_macro/A_ADDR[6] does not have access point
   [ERROR DRT-1231] Pin u_fs_ram_1/u_macro/A_DIN[43] does not have access point

Trial: route only what the ECO changed
--------------------------------------

On the same ECO inputs, ``flow/eco.tcl`` unrouted only the nets that the ECO changed (665 nets, 384
of them routed), and, when the router stopped with DRT-1231, unrouted the nets on the pins that it
named and routed again. The first routing stopped on the same two pins,
the script unrouted their two nets, and the second routing went:

.. code-block:: text

   round  0   8,402        round  3   3,599        round  6   3,514
   round  1   6,749        round  4   3,526
   round  2   6,779        round  5   3,521

It was stopped there. With 386 nets unrouted in place of 3,231 it routed more violations than the
whole rerouting, and about 3,500 of them did not move from round 3 on, which points to violations on
the wires that stay, where the router does not rip up; its report was not written before the stop,
so where they lie was not read. The trial is not kept.

Not run
-------

The run's ECO database carries routing violations, so it cannot be signed off, and its record and
views are not taken: ``runs/signoff.csv`` and ``views/`` stay release 1.0's, and release 1.1 is not
made. The run was stopped there, at 4 h 30 min.

Next
----

The ECO is to route only what it changed, so that the crossing of the frame store memories is routed
once, by the flow's router, which now ends it in six rounds. The trial above routed far more violations
than it unrouted nets; the next step is to read that routing's report round by round and find which
wires the violations are on, before the closing run is started again.
