Runs
====

Each row is one flow run that decided something. Slacks are at the slow corner for setup and at the fast
corner for hold, in ns, from ``scripts/report_placed_timing.tcl`` with placement parasitics and ideal
clocks unless the record says otherwise. Area is the standard-cell area after scan replacement, without
the 0.985 mm2 of SRAM. Overflow is the share of global-placement tiles that the placer's routability
estimate marks as overflowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - r01 first synthesis
     - 1845818, LANES = 32
     - detailed placement
     - -3.28
     - -81.5
     - not read
     - 18.5%
     - not routed
     - 1.195 mm2
   * - r02 sixteen lanes
     - f044ba4
     - detailed placement
     - -3.23
     - -80.4
     - -0.257
     - 18.5%
     - not routed
     - 0.867 mm2

   * - r03 registered transmit outputs
     - cc5d600
     - detailed placement
     - +0.73
     - 0
     - -0.256
     - 18.7%
     - not routed
     - 0.866 mm2
   * - r04 clock tree and global route
     - 74d875f
     - global route
     - +0.537
     - 0
     - +0.029
     - 0 (global route)
     - not routed
     - 1.025 mm2

   * - r05 first detailed route
     - 928a29f
     - detailed route, stopped in pass 11
     - +0.02 (global route)
     - 0
     - not read
     - 0 (global route)
     - 2,152 router violations
     - 1.025 mm2
   * - r06 first GDS
     - 22b3435
     - GDS, whole sign-off run
     - -1.915 (sign-off)
     - -18.53
     - -0.046
     - 0 (global route)
     - 0 router, kit deck clean
     - 1.033 mm2
   * - r07 TopMetal1 open
     - 7678a9e
     - global route, stopped in detailed route
     - -0.494 (global route)
     - not read
     - not read
     - 0 (global route)
     - not routed
     - not read
   * - r08 first full pass, timing ECO
     - b8305ec
     - GDS after the ECO, whole sign-off run
     - +0.092
     - 0
     - -0.034 (shift, fast); +0.016 in func
     - 0 (global route)
     - 0 router, kit deck clean
     - 1.029 mm2
   * - r09 ECO with driver and port buffers
     - 8e0755a
     - GDS after the ECO, timing and routing checks only
     - +0.083
     - 0
     - -0.027 (func, slow)
     - 0 (global route)
     - 3 router shorts
     - not read
   * - r13 closure trial
     - cf19084, restarted at 3060ef4
     - detailed route, stopped in pass 56
     - +0.068 (global route)
     - 0
     - not read
     - 0 (global route)
     - 3 TopMetal1 shorts
     - not read
   * - r14 first closing run
     - 28fc3b2, clean clone
     - GDS after the ECO, whole sign-off run
     - +0.050
     - 0
     - +0.032
     - 0 (global route)
     - 0 router, kit deck below
     - see record
   * - r15 electrical ECO trial
     - 7b79741, on r14's database
     - routed ECO, timing and routing checks
     - +0.005
     - 0
     - +0.030
     - not read
     - 13 open nets
     - not read
   * - r16 second closing run
     - 743b5b3, clean clone
     - routed ECO, stopped in the views
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 router, 16 open nets
     - not read
   * - r17 ECO trials, A and B
     - 5a55ad5 and the next, on r16's database
     - routed ECO, timing and routing checks
     - A -0.027, B +0.179
     - A -0.046, B 0
     - A +0.034, B +0.031
     - not read
     - 0 router, 0 open nets
     - not read
   * - r18 third closing run
     - cce10b4, clean clone
     - whole sign-off, own checks; FAIL on rebuilt only
     - +0.179
     - 0
     - +0.031
     - 0 (global route)
     - 0
     - 1.029 mm2
   * - r19 release 1.0
     - 62af31c, clean clone
     - whole sign-off under --release, own checks; SIGNOFF PASS
     - +0.179
     - 0
     - +0.031
     - 0 (global route)
     - 0
     - 1.029 mm2
   * - r21 clock tree plan
     - b93a087, release 1.0 placement
     - global route, from the clock tree step
     - +0.007
     - 0
     - +0.041
     - 0 (global route)
     - not routed
     - not read
   * - r20 register clock gating
     - 326be24
     - RTL sign-off checks, synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not read
   * - r22 gated RTL, first tree
     - 548dbac, own build
     - whole sign-off, own checks
     - +0.197 (flow)
     - 0
     - +0.029 (flow)
     - 0 (global route)
     - 0 router; kit deck clean but one part of the extra rules, unfinished
     - not read
   * - r23 gated RTL, tree balance
     - 6123d9b, own build
     - views, sign-off without DRC and mutants
     - +0.127
     - 0
     - +0.019
     - 0 (global route)
     - 0 router, DRC not run
     - not read
   * - r24 register gates copied by leaf group
     - a51ff1b, r23's placement
     - timing ECO; the checks after it not run
     - +0.011 (global route)
     - 0
     - +0.030 (clock tree step)
     - 0 (global route)
     - routed, DRC not run
     - not read
   * - r25 closing run of release 1.1
     - a51ff1b, clean clone
     - detailed route, stopped in round 5
     - not read
     - not read
     - not read
     - 0 (global route)
     - 59 router violations after round 4
     - not read
   * - r26 TopMetal1 at its own pitch, closing run of release 1.1
     - 3eb196e, clean clone
     - timing ECO, routing not ended
     - +0.29 (ECO, before its routing)
     - 0
     - +0.03 (ECO, before its routing)
     - 0 (global route)
     - flow's route 0; ECO's route 7 after round 63
     - not read
   * - r27 ECO routing trials, TopMetal1 stripe blockages
     - trials on r26's ECO inputs and clock tree database
     - timing ECO routed, sign-off timing and routing checks (trial H); flow's route (trial G)
     - +0.263 (trial H)
     - 0
     - +0.020 (trial H)
     - 0 (global route)
     - trial H: 0 after round 4, 2 antenna nets left; trial G: 0 after round 5
     - not read
   * - r28 mended run control and root gates
     - d3d9f45, clean clone
     - sign-off run (open: rebuilt, record) and own checks
     - +0.290 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0 (global route)
     - flow's route 0 after round 6; ECO's 0 after round 5, antenna clean
     - not read
   * - r29 reviewed mends
     - 1b8d632, clean clone
     - views, no sign-off run
     - -0.531 (views' Liberty session, sign-off extraction)
     - not read
     - +0.057 (slow, same session)
     - 0 (global route)
     - flow's route 0 after round 5; ECO's 0 after round 5, antenna clean
     - not read
   * - r30 closing run of the mends
     - 9dc2df4, clean clone
     - sign-off run with record (PASS) and own checks
     - +0.280 (sign-off)
     - 0
     - +0.011 (sign-off)
     - 0 (global route)
     - flow's route 0 after round 7; ECO's 0 after round 7, its check round's 0 after round 5, antenna clean
     - 1.004 mm2
   * - r31 memory antenna diodes
     - 9dc2df4 with the flow of 26a038d, new checkout
     - sign-off run with record (PASS) and own checks
     - +0.019 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0 (global route)
     - flow's route 0 after three antenna rounds; ECO's 0, its check round's 0; strict antenna check of the GDS clean
     - 1.019 mm2

From r06 on, WNS, TNS and hold are the sign-off command's, with extracted parasitics, propagated
clocks and 5% OCV: setup in ``func`` at the slow corner, hold the worst of both modes at every corner.
Area is the sign-off command's ``cell_area_um2`` (standard cells without fill, SRAM aside).
Runs r21 and r24 stop before the sign-off run, and their slacks are ``scripts/report_placed_timing.tcl``'s
with global-route parasitics, or with placement parasitics at the clock tree step where the row says so.
Run r26's slacks are the timing ECO's own report in the functional mode, on the sign-off command's extraction
of the routed database and with the ECO's repairs in, before the ECO routes them; run r27's are the sign-off
command's on trial H's routed ECO database.

``signoff.csv`` holds the main figures that the sign-off command's record check compares with. It is
written by the closing run's ``make signoff RECORD=--record`` and renewed the same way after a change
that moves them.

RTL freeze
----------

The RTL is frozen as it stands since commit cc5d600, with two changes since: run r10 drives
``lnk_tx_valid`` from flip-flops, for the crossing reset check's finding and design review case R7,
and run r20 adds the register clock gates, for the power breakdown of release 1.0 (flip-flop clock
pins 32.9 mW of 79.4 mW, most of them in banks that hold). An
RTL change needs a reason from a report, a review or a failing test, and its run record gives that
reason.

Records
-------

* ``r01_first_synthesis.rst``: the cell count at 32 lanes and the choice of 16 lanes.
* ``r02_sixteen_lanes.rst``: the outline at 52%, placed timing per clock, and the transmit outputs.
* ``r03_transmit_registers.rst``: every clock and crossing bound met at placement.
* ``r04_clock_tree.rst``: scan chains, the clock tree, repair after it, and global routing.
* ``r05_detailed_route.rst``: detailed routing blocked by wires over the SRAMs, and the Metal4 blockage.
* ``r06_first_gds.rst``: the first GDS and whole sign-off run, and the detours round the SRAMs.
* ``r07_topmetal1_tracks.rst``: TopMetal1 tracks lost to the global router's reduction.
* ``r08_first_full_pass.rst``: the first full pass, with the timing ECO.
* ``r09_eco_buffers.rst``: an ECO that buffers violating nets on the routed database, not kept.
* ``r10_link_valid_register.rst``: ``lnk_tx_valid`` from flip-flops, for the crossing reset check's finding.
* ``r11_reset_order_bound.rst``: the reset order bound at the crossing write stages, on r08's database.
* ``r12_stop_regression.rst``: the stop regression over 50 seeds, with the beats checked and the latencies.
* ``r13_closure_trial.rst``: the read registers at the memory pins, and three TopMetal1 shorts left by the router.
* ``r14_closing_run.rst``: the first closing run from a clean checkout, every timing item met.
* ``r15_eco_electrical.rst``: the ECO's electrical session on r14's database, and the unrouted short nets.
* ``r16_closing_run.rst``: the second closing run, stopped by the electrical session's unrouted nets.
* ``r17_eco_trials.rst``: two ECO trials on r16's database, and the slew and setup margins of the ECO.
* ``r18_closing_run.rst``: the third closing run, every check but the order of three Liberty views.
* ``r19_release_run.rst``: release 1.0, SIGNOFF PASS under the release bars, against the README's table.
* ``r20_register_gating.rst``: the load-enable duty of every register bank, and the 58 register clock gates.
* ``r21_clock_tree_plan.rst``: each clock tree built from its loads, 29.5 to 8.9 mW of clock network, and
  its balance with the gated RTL.
* ``r22_gated_run.rst``: the first whole run of the gated RTL, its power and what it failed.
* ``r23_tree_balance_run.rst``: the gated RTL with the balanced tree, at 27.5 mW, and the core tree's miss.
* ``r24_gate_copies.rst``: a copy of each register gate per leaf group, which brings the core tree within
  its limits before the ECO.
* ``r25_closing_attempt.rst``: the closing run of release 1.1, stopped in detailed routing over
  ``u_fs_ram_1``, where every TopMetal1 routing cell of the crossing is full.
* ``r26_closing_run.rst``: TopMetal1 tracks at the layer's pitch of 3.28 um, the flow's routing ended in six
  rounds, and the timing ECO's routing of 3,231 nets that did not end.
* ``r27_eco_reroute.rst``: the global router's blockages over the TopMetal1 tracks under the supply stripes,
  which let the ECO's and the flow's routing end; routing the whole block again after the ECO, not kept.
* ``r28_mended_run.rst``: the first layout of the mended run control and root gates, its sign-off run, the
  reset order check's link entry missed at the fast corner, and the clear delay trial.
* ``r29_review_mends_run.rst``: the layout of the reviewed mends, with setup missed on a register gate
  copy's enable and the core insertion delay 11 ps over its limit.
* ``r30_closing_run.rst``: the layout of the mends with the RUN_END count, the ECO's check round on the
  extraction of its own result, and the record run.
* ``r31_memory_diodes_run.rst``: an antenna diode at every memory input and beside every gate that a memory
  output drives, the strict antenna check of the GDS, and the record run.
* ``mutants.rst``: the mutant check, its survivors and the tests they got.
