r17: two ECO trials on r16's database
=====================================

Both trials ran the ECO's electrical and functional sessions, ``do-6_report`` and ``do-gds`` on a copy
of r16's ECO start (its ``6_eco_shift.odb`` and its sign-off extraction of the routed base), on 8
threads, and were judged by ``signoff run --only parasitics,slack,electrical,routing,antenna``. The
base flow of r14 and r16 is the same to the bit (equal checksums of ``1_2_yosys.v``, ``3_place.odb``,
``5_route.odb`` and ``6_final.odb``), so each trial is what a clean run of its scripts gives.

Trial A: the scripts of commit 5a55ad5
--------------------------------------

The electrical session skipped the clock net and put in 15 buffers, and the functional session made 43
nets of the earlier sessions again. Every net was routed, and the router ended with no violation.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 43 s
   OPEN  electrical   17 of 19 items passed, 71 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_deconvolver/_201_/A 2.515 ns (at most 2.507)
   FAIL  slack        38 of 39 items passed, 73 s
           fail setup/func/slow_1p08V_125C: -0.026596 ns (at least 0), u_deconvolver/u_control/correlation_tag_q[2]$_DFF_PN0_/Q
                to u_deconvolver/u_array/group[0].broadcast_b[13]$_DFF_P_/D; 2 of 15907 endpoints miss, by 0.04628 ns in all
   PASS  routing      6 of 6 items passed, 186 s

Both misses are on one path. A ``sg13g2_nand2_1`` (``u_deconvolver/_199_``) drives 264 fF of broadcast
wire to a second ``sg13g2_nand2_1`` that drives 243 fF to two broadcast registers, with slews of 2.45
and 1.93 ns in the extraction of the routed base. The path had +0.101 ns there, so the functional
session did not touch it (its setup margin was 0.05 ns), and the first gate's slew was under the limit,
so the electrical session did not list it. The ECO's routing then added a few femtofarads to each of
the path's nets, and on gates this weak that cost 0.127 ns and took the slew 8 ps over its limit.

Fix: the electrical session lists every pin within the flow's slew margin (``SLEW_MARGIN`` = 20%, so
2.006 ns) by a design-wide ``set_max_transition`` below Liberty's limit, and the functional session
repairs setup to a margin of 0.1 ns.

Trial B: with the slew margin and the setup margin
--------------------------------------------------

.. code-block:: text

   Electrical: 89 pins over a slew or capacitance limit
   Electrical: 38 buffers inserted
   ECO: 66 nets of the earlier sessions made again
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 3373 nets changed or on off-grid pins, 3206 of them unrouted
   [INFO DRT-0199]   Number of violations = 0.

   PASS  antenna      1 of 1 items passed, 43 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  slack        39 of 39 items passed, 73 s
   PASS  routing      6 of 6 items passed, 178 s
   figures: wire_length_um=3.0463e+06 period_ns=8.51 setup_slack_ns=0.17921 hold_slack_ns=0.031183

The 38 buffers include 20 nets of the deconvolver's broadcast select (``source_a``, ``source_b`` and
the gates ahead of them), each driven by a ``sg13g2_nand2_1``, and every net that r14 left over a
limit. With those nets buffered the
worst setup path moved off the broadcast, and the ECO's own timing read +0.18 ns before any repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - Trial A
     - Trial B
   * - Setup, func, slow
     - +0.050 ns
     - -0.027 ns (2 endpoints)
     - +0.179 ns
   * - Hold, worst mode and corner
     - +0.032 ns
     - +0.034 ns
     - +0.031 ns
   * - Slew and capacitance pins over a limit
     - 20 and 1
     - 1 and 0
     - 0 and 0
   * - Electrical buffers
     - none
     - 15
     - 38
   * - Open nets, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Not run on either trial: DRC, LVS, the supply analysis, the testbench on the netlist and the own
checks. Trial B's scripts go into the next closing run, whose whole sign-off run judges them.
