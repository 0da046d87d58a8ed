r29: the layout of the reviewed mends
=====================================

This run lays out commit 1b8d632, the RTL of run r28 with the mends of design review cases H1, H2 and
H4 (the parser's cancel on the gated link clock, the restart event at the first edge out of reset, and
the run end on a short acquisition stop) and the run tag counted at the run start. ``make eco views
THREADS=6`` ran from a clean clone beside run r28's sign-off run, so its times are not comparable.
The sign-off command was not run on it, because the session ended first.

Flow and ECO
------------

.. code-block:: text

   4_1_cts     Elapsed time: 17:59.27
   5_2_route   Number of violations = 15676, 3151, 2442, 78, 0          Elapsed time: 38:16.73
   ECO         3706 nets changed or on off-grid pins, 3343 of them unrouted
               Number of violations = 6775, 3306, 3246, 41, 0
               antenna rounds: 8 nets, rerouted to 0 (163, 15, 16, 0); 0 nets

Findings
--------

The Liberty session of the views read the sign-off command's extraction and found setup missed in
the functional mode at the slow corner, where the ECO's own estimate had read +0.12 ns:

.. code-block:: text

   worst slack max -0.531
   worst slack min 0.057

The worst path in OpenSTA with the same extraction runs from ``u_frame_store/remaining[3]`` to the
enable of a copy of a frame store write-data register gate, ``u_frame_store/g_ram[2].u_cg_wdata/u_cell_2``
(-0.811 ns with its clock reconvergence pessimism). Its last 2.3 ns are a chain of repair buffers on
the enable net that feeds the gate's copies, among them ``fanout25733``, an ``sg13g2_buf_1`` that drives
0.204 pF with a slew of 1.04 ns. That buffer is not in the flow's database, so the timing ECO added
it, and the ECO's own estimate of the nets that it made did not see the miss. The ECO session reads
the flow's extraction, which has no parasitics for the nets that the session's own repair creates,
which is the cause. Timed with the flow's extraction in OpenSTA, the net that ``fanout25733`` drives
carries 0.024 pF, its pins alone, against 0.204 pF in the sign-off extraction of the result, and the
buffer takes 0.283 ns against 0.885 ns. Run r28 met the same
corner with +0.290 ns.

``make clock-tree-final`` (slow corner, extracted):

.. code-block:: text

   PASS clk_acq     983 sinks      skew 0.311 ns (limit 0.60)  insertion 1.950 ns (limit 2.70)
   FAIL clk_core   5705 sinks      skew 0.589 ns (limit 0.60)  insertion 2.711 ns (limit 2.70)
        clk_core   5693 registers  skew 0.589 ns  insertion 2.711 ns  earliest 2.122 ns, 12 memories  arrival 2.317 to 2.555 ns
   PASS clk_gate     85 sinks      skew 0.312 ns (limit 0.60)  insertion 1.426 ns (limit 2.70)
   PASS clk_link    967 sinks      skew 0.258 ns (limit 0.60)  insertion 1.964 ns (limit 2.70)

The core's latest register is 11 ps over the insertion limit; the memories are inside the registers'
range here.

``check-reset-order`` with the views' extraction:

.. code-block:: text

   ORDER slow  rst_acq_n  raw reset to synchronizer   0.777  clears to write stage     0.153  margin   0.929  met
   ORDER slow  rst_core_n raw reset to synchronizer   1.608  clears to write stage     0.665  margin   2.273  met
   ORDER slow  rst_link_n raw reset to synchronizer   0.665  clears to capture stage  -0.510  margin   0.155  met
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.328  clears to write stage    -0.279  margin   0.049  met
   ORDER fast  rst_core_n raw reset to synchronizer   0.727  clears to write stage    -0.118  margin   0.610  met
   ORDER fast  rst_link_n raw reset to synchronizer   0.129  clears to capture stage  -0.482  margin  -0.352  MISSED

The parser's synchronizer on the gated clock did not bring the link order in: its clock arrives about
as early as the free-running one did, and the clear side is unchanged. The clear delay of run r28's
trial went into the flow after this run (``flow/reset_clear_delay.tcl``, sourced from
``flow/cts.tcl``, commit d690347).

Next
----

A new layout of the head with the clear delay, after a look at the ECO's buffering of the register
gate copies' enable nets, which set this run's worst setup path, and at a second extraction and repair
round when the ECO's result misses setup; then the sign-off run. This database is not a candidate for sign-off.
