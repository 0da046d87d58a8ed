r11: reset order bound at the crossing write stages
===================================================

The timing constraints had no bound on the order in which a domain reset reaches the crossing write
stages (Vostok-DCV design review, case C4, and the Vostok-DCV specification, section Known limits). A
beat torn in the first write stage of a FIFO is cancelled only if the raw reset reaches the first
flip-flop of the domain's assertion synchronizer no later than the domain's asynchronous clears reach
the data pins of that stage. If the clears arrive first, the stage can tear a beat on an edge that the
synchronizer misses, and the beat is written one edge before the cancel.

This run adds the bound for the two write sides that have one, the acquisition side of the extraction
FIFO (``rst_acq_n``) and the core side of the transmit FIFO (``rst_core_n``), and measures it on r08's
routed and extracted database. The RTL is unchanged.

Constraint
----------

Both arrivals are taken against the clock edge at their own flip-flop, so the clock latency is kept.
The synchronizer runs on the free-running tree and the write stage on the gated one, and the
difference between the two trees counts in the order. The value of 0.15 ns holds for both corners.

.. code-block:: tcl

   set reset_order 0.15
   set_max_delay $reset_order -from [get_ports rst_acq_n] -to [get_pins {u_rst_acq/assert_meta_n*/D}]
   set_max_delay $reset_order -from [get_ports rst_core_n] -to [get_pins {u_rst_core/assert_meta_n*/D}]

The lower side would be a ``set_min_delay`` of the same value from each reset port to
``u_ext_fifo/push_stage1*/D`` and ``u_ext_fifo/data_stage1*/D`` (and likewise for ``u_tx_fifo``).
That path runs through the clear-to-Q arcs of the synchronizer's release replica and of the
flip-flops that feed the stage. OpenSTA leaves preset and clear arcs out by default, and the sign-off
command's sessions do too, so in the SDC that constraint would match no path and fail the exception
check. Turning the arcs on for the whole functional mode is no way out. It times every reset
assertion as a clocked path, and on r08 core setup then fell from +0.056 to -3.694 ns at the slow
corner on paths that never occur. The lower side is therefore timed by
``scripts/report_reset_order.tcl``. That script reads the functional SDC as sign-off does, turns the
arcs on in its own session, lifts the reset inputs' hold exclusion and applies the ``set_min_delay``
with the SDC's ``reset_order``.

The power-on reset gets no bound because its synchronizer clears the FIFO storage and pointers
directly, so no write can land while it is asserted. The gate and link domains write no crossing.
The link domain's assertion synchronizer cancels pops of the transmit FIFO, and a pop completes
whole. It also cancels the receive parser's staged packet, which has the same two-stage form inside
the link domain. That case is not bounded here.

In shift mode the bound is not needed. ``test_mode`` holds the synchronized resets and the cancels
inactive, ``scan_en`` deselects the data pins that the bound protects, and the reset ports are high
throughout a shift.

Figures on r08's database
-------------------------

One corner per session, on ``6_final.odb`` of r08's ECO with the sign-off command's extracted
parasitics:

.. code-block:: text

   CORNER=slow ODB=.../r08/results/ihp-sg13g2/vostok_dcv/eco/6_final.odb \
     SPEF=.../signoff/r08eco/parasitics/slow_1p08V_125C.spef \
     openroad -no_init -threads 1 -exit scripts/report_reset_order.tcl
   (and CORNER=fast with fast_1p32V_m40C.spef)

   ORDER slow  rst_acq_n  raw reset to synchronizer   -0.29  clears to write stage   0.887
   ORDER slow  rst_core_n raw reset to synchronizer   0.571  clears to write stage   0.768
   ORDER fast  rst_acq_n  raw reset to synchronizer  -0.176  clears to write stage   0.209
   ORDER fast  rst_core_n raw reset to synchronizer   0.293  clears to write stage   0.079

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - acquisition, slow
     - acquisition, fast
     - core, slow
     - core, fast
   * - Raw reset at the synchronizer's D
     - 0.90
     - 0.32
     - 1.16
     - 0.42
   * - Synchronizer clock latency
     - 1.20
     - 0.51
     - 2.27
     - 0.98
   * - Upper bound slack (``set_max_delay``)
     - -0.29
     - -0.18
     - +0.57
     - +0.29
   * - Earliest clear at the write stage's D
     - 2.30
     - 0.97
     - 3.12
     - 1.24
   * - Write stage clock latency
     - 1.46
     - 0.66
     - 2.40
     - 1.06
   * - Lower bound slack (``set_min_delay``)
     - +0.89
     - +0.21
     - +0.77
     - +0.08
   * - Order margin (sum of both slacks)
     - +0.60
     - +0.03
     - +1.34
     - +0.37

The sum of the two slacks does not depend on the value, and it is positive at every corner, so the
order holds on r08. It includes the acquisition clock's setup uncertainty of 0.375 ns, the 0.05 ns
hold uncertainty and the 5% derates. No single value meets all four at once for the acquisition side.
Its upper side wants at least 0.44 ns at the slow corner and its lower side at most 0.36 ns at the fast
one. The value is set low because the flow sees only the upper side. Sign-off then reads a setup miss
of 0.29 ns on r08 (clk_acq, slow), where it read +0.092 ns for the worst setup path before.

The acquisition reset enters through ``input5972`` (``sg13g2_buf_1``, 0.45 ns at the slow corner),
then passes a ``sg13g2_nand2_1`` with ``rst_por_n`` and a ``sg13g2_inv_1``. The flow's timing repair
sees the upper bound from the clock tree on and has to take about 0.3 ns off that path, by sizing
those three cells up or placing the synchronizer beside them. The clear path must not get faster in
the process. Only this script shows the clear path, so run it again on every routed database.

Early check
-----------

``make check-floorplan early WORK=build/orfs THREADS=4`` rebuilt the design through detailed
placement with the new SDC. The floorplan check passed, and ``signoff run --early`` read:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 56 s
   PASS  sdc          25 of 25 items passed, 56 s
   PASS  constrained  19 of 19 items passed, 56 s
   figures: timed_endpoints=35650 exceptions=34 excepted_endpoints=4200 max_delays_ns=8.66

The two bounds are the new exceptions (32 before). ``max_delays_ns`` moves from 8.51 to 8.66 and
``exceptions`` from 32 to 34, so the figures in ``signoff.csv`` are due to be renewed.

Not checked
-----------

* The lower side is not part of sign-off or of the flow's repair, and no CI target runs the script.
  It prints figures and judges nothing, so there is no planted case for it.
* The typical corner was not timed.
* Shift mode was not timed with the arcs in.
* A rebuilt database with the new SDC was taken only through placement (``make check-floorplan early``), where
  clocks are ideal and the early check judges no slack.
