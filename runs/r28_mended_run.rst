r28: the first layout of the mended run control and root gates
==============================================================

Four faults were found in the RTL of commit 4a38274 after run r27, and two own checks were found to be
weaker than their targets:

* a ``RUN_END`` left in the transmit crossing by an ended run ended the next run;
* an acquisition stop, or a core, acquisition or gate reset, that began and ended while ``clk_link``
  was held was never seen by the link run control, and the run hung;
* ``READ_STATUS`` requests at a steady rate held off every spectrum packet;
* a domain reset set the root gate's enable through an asynchronous set, so the enable could change
  inside the gate latch's window and pass a short clock pulse;
* ``check-reset-order`` did not time the link reset at the receive parser's capture stage;
* ``clock-tree-final`` left the memory clock pins out of the core domain's verdict.

Each fault got a bench case that fails on 4a38274 (``between_runs``, ``acq_stop``, ``config`` and a
``stop_ack`` edge monitor in every run, exercised in ``min_resets``). The mends are in commits 79604d9
and d3d9f45: a run tag in ``RUN_END``, ``sync_hold`` for the reset status and the acquisition stop,
a fair order of status and spectrum packets, and a stop controller without asynchronous set whose
enable follows the reset's assertion synchronizer. The link reset got its 0.30 ns bound in
``constraints/func.sdc``, the reset order check a third entry, and the clock tree check judges every
sink of a domain. This run is the layout of commit d3d9f45 from a clean clone: ``make eco views
THREADS=8`` (1 h 44 min), then ``signoff run`` with 6 threads and the own checks, from the clone pulled
to commit 3d9134e, whose RTL and flow equal d3d9f45's and whose bench holds the new cases.

Flow and ECO
------------

.. code-block:: text

   4_1_cts     Elapsed time: 16:57.64
   5_1_grt     Found 184 antenna violations ... Found 0 antenna violations.
   5_2_route   Number of violations = 15917, 3442, 2528, 157, 3, 0     Elapsed time: 26:57.69
   ECO         3893 nets changed or on off-grid pins, 3447 of them unrouted
               Number of violations = 7703, 3678, 3490, 54, 0
               antenna rounds: 8 nets, rerouted to 0; 1 net, rerouted to 0; 0 nets

The flow routed to no violation in its sixth round with the stripe blockages of run r27, and the
ECO's own routing ended after round 5. The ECO's antenna loop, new since run r27, took two rounds of
diodes and a third that found nothing. The views' resolved constraints agreed with their source at
every mode and corner (func setup +0.290 ns slow, hold +0.027 ns fast).

Sign-off
--------

``signoff run`` ended ``SIGNOFF OPEN vostok_dcv (not signed off): 29 passed; open: rebuilt, record``
after 2 h 3 min, most of it DRC (862 rules, no marker). Lock, design, size, structure, placement,
crossings, bench, antenna, grid, equiv, parasitics, electrical, slack, corners, macros, routing,
exceptions, clocks, constrained, sdc, coverage, LVS, power, IR, gatesim, RTL, mutants, DRC and goals
passed. ``rebuilt`` failed on the committed views, which are release 1.0's (577 to 613 entries per
view), and ``record`` on the record of run r18. The crossings check accepted ``sync_hold`` and the stop
controller without clears.

.. code-block:: text

   figures: setup_slack_ns=0.21357 hold_slack_ns=0.029016 power_mw=35.606 cell_area_um2=1.0047e+06
            wire_length_um=3.2257e+06 frame_cost_ratio=0.8957
   ir drop/VDD 0.088583 % (at most 3), 1.06 mV
   ir drop/VSS 0.083167 % (at most 3), 0.998 mV
   size cells 44330 cells (at most 93000), buffers and ties aside
   coverage lines 99.028 %, branches 95.178 %

The slowest corner's worst setup slack is +0.290 ns (functional mode, slow corner; the figure above
is the least over every corner, at the fast one), and hold +0.029 ns at the fast corner in both modes.
Power on the workload at the typical corner is 35.6 mW, within the goal of 45 mW. Grouped by cell,
clock buffers draw 12.0 mW, clock gates 1.8 mW, flip-flops 16.5 mW, other logic 4.2 mW and the SRAMs
1.1 mW. That is 8.1 mW more than run r23's 27.5 mW, most of it in the clock network; run r24's copies
of the register gates (985 copies of 58 gates) came after run r23, and the rise has not been analysed
further.

Own checks
----------

``make clock-tree-final`` with the memories judged in the core domain (slow corner, extracted):

.. code-block:: text

   PASS clk_acq     983 sinks      skew 0.247 ns (limit 0.60)  insertion 1.847 ns (limit 2.70)
   PASS clk_core   5706 sinks      skew 0.535 ns (limit 0.60)  insertion 2.620 ns (limit 2.70)
        clk_core   5694 registers  skew 0.528 ns  insertion 2.613 ns  earliest 2.085 ns, 12 memories  arrival 2.345 to 2.620 ns
   PASS clk_gate     85 sinks      skew 0.323 ns (limit 0.60)  insertion 1.439 ns (limit 2.70)
   PASS clk_link    964 sinks      skew 0.331 ns (limit 0.60)  insertion 1.989 ns (limit 2.70)

The latest memory clock pin sets the core's insertion delay, 80 ps inside the limit.

``check-reset-order`` on the ECO database with the sign-off extraction:

.. code-block:: text

   ORDER slow  rst_acq_n  raw reset to synchronizer   0.728  clears to write stage     0.397  margin   1.125  met
   ORDER slow  rst_core_n raw reset to synchronizer   1.545  clears to write stage     0.363  margin   1.907  met
   ORDER slow  rst_link_n raw reset to synchronizer   0.841  clears to capture stage  -0.509  margin   0.332  met
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.289  clears to write stage    -0.185  margin   0.104  met
   ORDER fast  rst_core_n raw reset to synchronizer   0.698  clears to write stage    -0.212  margin   0.485  met
   ORDER fast  rst_link_n raw reset to synchronizer   0.200  clears to capture stage  -0.472  margin  -0.272  MISSED

The check now asks for one path to every pin of the stage and takes the worst. The single worst path
that OpenSTA returned for a set of pins was not the worst, so the margins of earlier records (0.196 ns
on ``rst_acq_n`` at the fast corner in run r19) were optimistic; on this database the old search gave
about 0.2 ns more on each entry. The link misses at the fast corner: its synchronizer was on the
free-running tree, and its worst clear path runs from the release replica through ``hunting_q`` into
``errors_q[0]``. Without the clock uncertainties, which the method counts, it would hold by about
0.4 ns.

``make check-views`` failed every view on the output transition of ``gate_extract`` (18 arcs, worst
32 ps against a bar of 28.5 ps at 180 fF, and 23 ps against 5 ps at the port's own load, fall).

Faults found in the mends
-------------------------

The review of the mends (Vostok-DCV design review, cases H1 to H5) found five faults. They are mended
in the RTL of the next layout (run r29, commit 1b8d632) or listed:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - A packet taken at the last edge before a link stop, then ``rst_link_n`` while the link clock
       is held: the first passed edge came with the cancel already low, and the packet was lost
     - Mended. The parser's cancel comes from its own assertion synchronizer on the gated link clock,
       which counts passed edges. Bench ``link_stop``.
   * - A core reset while the core clock is held: the restart event reached the FIFO's second write
       stage at the last passed edge, so an open spectrum packet stayed open and status requests
       waited until the core ran again
     - Mended. The event register resets to the restart event, which is pushed at the first edge
       out of reset. A release in the synchronizers' setup window, or a full transmit FIFO, still
       delays it (specification, Known limits). Bench ``min_resets``.
   * - A stop request right after a core reset was held seven edges after the request
     - Stated. The stop latency counts from the later of the request and the domain's release, and
       the gate's hold after a reset is kept at three edges, which keeps the bench's bound of six.
   * - With ``clk_link`` at 100 ns, an acquisition stop whose acknowledge lasts four acquisition
       cycles was missed in half the phases
     - Mended. The run ends when the acquisition acknowledge has been low for two link cycles.
       Bench ``acq_stop``.
   * - The run tag of a ``RUN_END`` that waits behind a word the host does not take comes round
       after 32 runs
     - Listed in the specification's Known limits, not mended.

Clear delay trial
-----------------

A hook that puts ``sg13g2_dlygate4sd3_1`` cells between each release replica and the gate that makes
the domain's clear was tried on a copy of this run's flow database (three on the link, one on the
acquisition side), legalized, routed as the ECO routes and extracted by the sign-off command:

.. code-block:: text

   ORDER fast  rst_acq_n   margin 0.106 -> 0.347
   ORDER fast  rst_link_n  margin -0.274 -> 0.456
   ORDER slow  rst_link_n  margin 0.327 -> 2.079

It moves no clock and no data path. It delays the link and acquisition clears, so ``lnk_rx_ready``
falls up to about 2 ns later after an assertion and recovery on the link clears drops from 18.2 to
16.4 ns at the slow corner. It was not in the flow of runs r28 and r29. Run r29 moved the parser's cancel
to the gated clock, which did not bring the link order in (-0.352 ns), and the hook went into the flow
after it (commit d690347).

Other own checks
----------------

The other own checks passed after the sign-off run: the floorplan, the scan shift through all eight
chains, the four-state simulation, the crossing reset structure (1,925 crossing flip-flops) and the
current density (worst 17.9% of the limit, VSS Metal1).

The database is of commit d3d9f45, whose RTL has the faults above, so it is not a candidate for
sign-off.
