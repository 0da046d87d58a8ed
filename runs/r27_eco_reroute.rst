r27: the supply stripes' TopMetal1 tracks, and the ECO's routing
================================================================

Run r26's closing run stopped in the routing of the timing ECO: the ECO unrouted the nets that it
changed and every net on a memory or block pin, 3,231 nets, and the router's rounds over the frame
store memories held 2 to 16 violations from round 10 to round 63. This run tries other ways of routing
the ECO on r26's ECO inputs, finds why the last violations stay, and fixes that cause in the global
route of both the ECO and the flow. The ECO keeps its routing of what it changed (trial H). The closing
run of release 1.1 is not made in it.

Inputs
------

Every trial starts from r26's ECO inputs: the shift and electrical sessions' database
(``6_eco_electrical.odb``), the record of the routed base (``6_eco_start.record``) and the sign-off
command's extraction of the routed base. Each runs ``flow/eco.tcl`` with the repair as it stands, on 7
threads (F and H on 8), so each repairs the same way: setup -0.08 and hold -0.31 ns before the repair, +0.29
and +0.03 ns after it, in the functional mode on the sign-off extraction, with 665 nets changed in the
ECO's three sessions. The trials differ only in what is routed again and how.

A closing run was started beside the trials from a clean clone of commit e81ae04 (``make finish
THREADS=8``, 85 minutes), and advanced to commit 44f6592, which holds trial C's routing, before its
``make signoff THREADS=8 RECORD=--record``. Its flow database equalled r26's byte for byte
(``6_final.odb``, ``61e5afc3c6e2c9749de9aae6b78a98a0``), so the trials' inputs were its inputs too, and
its ECO routing went through the same rounds as trial C on 8 threads against 7. It was stopped at
round 16 once trial D had shown the cause below, so it wrote no record.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Router's violations by round, and the outcome
   * - r26: the 665 changed nets and every net on a memory or block pin, 3,231 wires destroyed
     - 6,689 / 3,484 / 3,386 / 154 / 69 / 56, 14 at round 10, 2 to 16 from round 11 to 63; ended with
       7 after 1 h 35 min, and 9 after the antenna repair
   * - A: every signal wire destroyed, the flow's guides kept, new global routes for the changed nets
     - 16,169 / 3,587 / 2,482 / 132 / 87 / 71 (rounds 0 to 5, 41 minutes); round 5 took 11:45;
       stopped
   * - B: every signal wire destroyed, a new global route of the whole block with the flow's layer
       settings (4,284,223 um, no overflow, against the flow's 4,255,502 um)
     - 16,133 / 3,453 / 2,585 / 70 / 10 / 10 / 0, no violation after round 6 in 29 minutes with pin
       access. The antenna check then found 120 nets over the rule, and the routing after their
       diodes went 1,937 / 313 / 265 / 79 / 53 / 39 with 7 minutes a round; stopped
   * - C: B with the flow's antenna repair on the global routes before detailed routing
       (121 nets over the rule, 16 after the first pass, 21 diodes, none left)
     - 16,153 / 3,498 / 2,582 / 104 / 34 / 23 / 23 / 3 / 3 / 2 / 2 / 2 / 2 / 2 / 4 / 4 / 4, all of the
       last ones TopMetal1 shorts, 1 to 6 minutes a round; stopped after round 16
   * - D: C ended at round 12 with a report each round, then the nets in violation given new global
       routes and routed again
     - rounds 0 to 11 as C's, 2 violations at round 11, on one net; with its new global route the next
       routing went 84 / 29 / 21; stopped
   * - E: C with routing blockages equal to the TopMetal1 supply stripes during global routing
     - the global route was C's to the micrometre (4,284,223 um, TopMetal1 capacity 137,524 either
       way): the blockages changed nothing; stopped
   * - F: C with routing blockages over the TopMetal1 supply stripes widened by half a wire and one
       spacing on each side during global routing, removed before detailed routing
     - global route 4,315,744 um, TopMetal1 capacity 113,882 (17% less), no overflow; 63 diodes and 3
       more on the global routes; 15,539 / 3,315 / 2,527 / 61 / 45 / 40 / 37 / 37 / 0, no violation
       after round 8 in 24 minutes; 9 nets over the antenna rule, 17 diodes, 55 / 9 / 1 / 0 in 7
       minutes; no antenna violation; ECO 42 minutes in all on 8 threads
   * - H: r26's routing, the 665 changed nets and every net on a memory or block pin (3,231 wires
       destroyed), with F's stripe blockages in the incremental global route
     - 6,654 / 3,452 / 3,290 / 94 / 0, no violation after round 4 in 15 minutes (r26 without the
       blockages: 14 at round 10, 7 at round 63); 7 nets over the antenna rule, 16 diodes, then
       routed again (see Trial H)

Trial A, on the flow's guides, ended no sooner than r26, with rounds as slow. Trial B routed the whole block as the flow does, and faster than
r26's partial routing, but left 120 nets to the antenna repair after detailed routing, and the routing
that followed the diodes did not end. Trial C moves that repair to the global routes, as the flow's own
global route step has it; its routing then came within two to four TopMetal1 shorts after round 7 and
held there.

The trial that routed only the changed nets (run r26) is explained better by what the first routing of
that trial shows than by the reason given in run r26: its second routing started with the 3,461
violations at which the first routing had stopped with DRT-1231, in the same session, so the router
kept the aborted routing's state; a new session would have been needed. It was not run again.

Cause: the supply stripes' TopMetal1 tracks
-------------------------------------------

Trial D wrote the router's report after each round. From round 7 on, every violation involved one net,
``u_frame_store/net19184``, a buffer in the channel below ``u_fs_ram_1`` at (2026.9, 268.9) that drives
a gate in the logic above the memory at (2025.9, 1078.8), so that the net crosses the memory upright:

.. code-block:: text

   round 10
   Short  u_frame_store/net19184 VDD  (2027.86, 401.96) - (2028.18, 490.12) on TopMetal1
   Short  u_frame_store/net19184 VDD  (2025.98, 304.52) - (2026.22, 349.84) on TopMetal1

Its global route was one routing cell wide, x 2023.2 to 2030.4 um, on TopMetal1 from y 266 to 1080 um.
The core grid's VDD stripe on TopMetal1 runs at x 2025.98 to 2028.18 um, inside that cell. The
layer's tracks lie at 2025.40 and 2028.68 um, so the stripe covers neither track's line, and the global
router counted both tracks as free; but a 1.64 um wire on either would overlap the stripe, and on
neither track can a wire keep the layer's spacing of 1.64 um from it. Over a memory TopMetal1 is the
only upright layer (Metal4 is blocked there, run r05), so the router had no way round inside the
net's guide. The global router's resource table agrees: with or without blockages equal to the stripes
(trial E), TopMetal1 kept its whole capacity of 137,524, with no reduction for 63 stripes of 2.2 um.

Fix: ``flow/stripe_blockages.tcl`` puts a routing blockage over each TopMetal1 supply stripe, widened by
half a wire and one spacing on each side (2.46 um), so that it covers the line of every track that the
stripe takes, for the global route only; the blockages are removed before detailed routing, which sees
the stripes themselves. The global router's TopMetal1 capacity fell by 17% to 113,882, and the ECO then
routed clean (trial F). The ECO's incremental global route (``flow/eco.tcl``) and the flow's global
route step (``flow/route_blockages.tcl``, with the removal in ``flow/detail_route.tcl`` before the
flow's detailed routing) both use it.

Trial G: the flow's global and detailed route with the stripe blockages
-----------------------------------------------------------------------

On r26's clock tree database (equal to this run's closing run's), ``make do-5_1_grt do-5_2_route`` with
the new hooks on 7 threads: global route 4,292,848 um (the flow without the blockages: 4,255,502 um),
TopMetal1 capacity 113,882 and demand 13,014, no overflow. Detailed routing:
15,584 / 3,306 / 2,396 / 71 / 14 / 0, no violation after round 5 in 25 minutes (the flow without the
blockages: 15,979 / 3,236 / 2,234 / 49 / 12 / 12 / 0 after round 6 in 22 minutes). The antenna
rounds that follow ended with no router violation and no antenna violation; the detailed route step took
53 minutes in all (the flow without the blockages: 45).

Timing of trial F
-----------------

Trial F's database, through ``do-6_report do-gds``, was judged by ``signoff run --only
slack,electrical,clocks`` (4 threads):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_frame_store/ram_ren[3]$_DFF_PN0_/D 2.721 ns (at most 2.507)
   FAIL  slack        35 of 39 items passed
           fail hold/func/typ_1p20V_25C: -0.000763 ns, u_frame_store/ram_addr[6]$_DFFE_PN0P_/Q to u_fs_ram_0/u_macro/A_ADDR[6]
           fail hold/func/fast_1p32V_m40C: -0.063849 ns, u_frame_store/ram_addr[7]$_DFFE_PN0P_/Q to u_fs_ram_0/u_macro/A_ADDR[7];
                30 of 16924 endpoints miss, by 0.3092 ns in all
           (the same in shift mode)
   PASS  clocks       25 of 25 items passed
   figures: period_ns=8.51 setup_slack_ns=0.013836 hold_slack_ns=-0.063849

The repair works on the sign-off extraction of the wires that it was given, and routing the whole block
again replaces every one of them: setup fell from +0.29 ns at the repair to +0.014 ns, hold at the
memory address pins from +0.03 to -0.064 ns, and four pins went over the slew limit. Routing the whole
block again therefore makes the routing end but undoes the ECO's timing, and is not the ECO's routing
for the closing run. With the stripe blockages in the global route, the ECO's own routing of what it
changed is tried again (trial H below).

Trial H: the ECO's own routing with the stripe blockages
--------------------------------------------------------

``flow/eco.tcl`` as it stood before this run (commit e81ae04), with the stripe blockages added before
its ``global_route -start_incremental`` and removed after ``global_route -end_incremental``, on r26's
ECO inputs and 8 threads. It destroyed the same 3,231 wires as r26 and routed:

.. code-block:: text

   round  0   6,654        round  3      94
   round  1   3,452        round  4       0
   round  2   3,290

in 15 minutes, where r26 without the blockages still had 7 violations after round 63. The antenna check
then found 7 nets over the rule; one repair gave 16 diodes, the routing after them went 163 ... 19 / 10
/ 10 / 0 in 10 minutes, and 2 nets were still over the rule. The sign-off command on the database
through ``do-6_report do-gds`` (``signoff run --only slack,electrical,clocks,routing,antenna``, 8
threads):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net25573 on Metal2 at fanout25573/A (ratio 248.84,
                at most 200.00), net25623 on Metal3 at fanout25620/A (ratio 213.28, at most 200.00)
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       25 of 25 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.1613e+06 period_ns=8.51 setup_slack_ns=0.26345 hold_slack_ns=0.020338

Setup stayed at +0.263 ns against +0.29 ns at the repair, and hold at +0.020 ns against +0.03 ns,
because most wires are the flow's. The two antenna nets are those that the ECO's one round of antenna
repair left; the flow repeats the repair up to ``MAX_REPAIR_ANTENNAS_ITER_DRT`` (5) rounds, and
``flow/eco.tcl`` now does the same. That loop has not run on this database yet.

Kept
----

* ``flow/stripe_blockages.tcl``, used by the flow's global route (``flow/route_blockages.tcl``, removed
  in ``flow/detail_route.tcl``) and by the ECO's incremental global route (``flow/eco.tcl``).
* The ECO's routing of what it changed, of every net on a memory or block pin and of the flow's leftover
  violations, as before this run (trial H), with the flow's antenna repair rounds.
* Not kept: routing the whole block again after the repair (trials A to F), which undid the repair's
  timing (trial F).

Next
----

The closing run of release 1.1, ``make signoff THREADS=8 RECORD=--record`` from a clean clone: the flow's
stages with the stripe blockages (trial G took the flow's routing from r26's clock tree database to no
violation), then the ECO as in trial H with the antenna loop. Its flow database differs from r26's,
because the flow's global route now has the blockages, so the ECO's figures above are not its figures.

Clock tree after trial H
------------------------

``make clock-tree-final`` on trial H's database (slow corner, extracted parasitics, 4 threads):

.. code-block:: text

   PASS clk_acq     980 registers  skew 0.273 ns (limit 0.60)  insertion 1.850 ns (limit 2.70)
   PASS clk_core   5686 registers  skew 0.564 ns (limit 0.60)  insertion 2.666 ns (limit 2.70)
        clk_core     12 memories   arrival 2.315 to 2.516 ns
   PASS clk_gate     80 registers  skew 0.298 ns (limit 0.60)  insertion 1.416 ns (limit 2.70)
   PASS clk_link    953 registers  skew 0.380 ns (limit 0.60)  insertion 2.053 ns (limit 2.70)

This is the first measurement of the gate copies' tree after the ECO: every domain within both limits,
the core 34 ps inside the insertion limit and 36 ps inside the skew limit. Release 1.0's core tree had
2.622 ns and 0.445 ns (run r19), so the core's insertion margin is 44 ps smaller than release 1.0's;
the register gates add a stage in front of the gated leaves (run r24). The figures are on
r26's flow database; the closing run's database, routed with the stripe blockages, will give its own.
