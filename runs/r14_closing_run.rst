r14: first closing run from a clean checkout
============================================

``make signoff THREADS=8 RECORD=--record`` in a fresh clone of commit 28fc3b2, with an empty
``build/``: synthesis of the RTL with the registered link transmit valid (run r10), the reset order
bound of 0.30 ns (runs r11 and r13), the read registers at the memory pins and the test port buffers
(run r13), routing, the ECO in a shift session and a functional session on the sign-off command's
extraction, the views, the whole sign-off run and the own checks.

Flow
----

.. code-block:: text

   Memory read registers: 448 placed in front of their pins, 64 outputs unread
   TopMetal1         116960          6307            5.39%             0 /  0 /  0     (global route)
   [INFO GRT-0018] Total wirelength: 4138682 um
   [INFO DRT-0199]   Number of violations = 0.                                        (pass 11)
   Total number of vias = 394542.

The flow took 58 minutes to the routed GDS on 8 threads, detailed routing 27 minutes of it.

ECO
---

.. code-block:: text

   Shift mode before the repair
   worst slack min -0.07                   (29 endpoints, sign-off extraction)
   Shift mode after the repair
   worst slack min 0.03
   Before the ECO
   worst slack max -0.22
   u_frame_store/_7889_/A1                 2.51    3.74   -1.23 (VIOLATED)
   u_gate_sequencer/place19042/X             8     29    -21 (VIOLATED)
   Functional mode after the repair
   worst slack max 0.06
   ECO: 3204 nets changed or on off-grid pins, 3077 of them unrouted
   [INFO DRT-0199]   Number of violations = 0.

The shift session's hold repair took the shift hold miss of r08 away. The functional session mended
setup, hold and the fanout miss, but its report after the repair still shows the slew of 3.74 ns: a
net that repair splits keeps the extracted wire of the whole in the timer, so repair_design could not
judge the frame store's long control nets.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/slow_1p08V_125C: 20 pins over; worst u_frame_store/_7889_/A1 3.736 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deconvolver/place19873/X 318.7 fF (at most 300)
           fail slew/shift/slow_1p08V_125C: 20 pins over; worst u_frame_store/_7889_/A1 3.736 ns (at most 2.507)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row vostok_dcv:slack: remove the row

Every timing item passed: setup, hold, recovery, removal, gating and pulse width in both modes at all
three corners. The slack check failed only because ``signoff/pending`` still held the row for r08's
shift hold miss, which this run had mended. The port buffer item and every SRAM output capacitance
passed. The 20 slew pins are the frame store's four per-memory enable nets (``_7421_``, ``_7425_``,
``_7888_``, ``_7898_``), each a one-drive gate between the pairs whose net crosses a memory to the
input registers in its channel, ten SRAM inputs between 0.62 and 0.82 ns against 0.595 ns, and two
deconvolver nets.

Worst path of each clock, from the sign-off command's timing reports, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``clk_core``
     - ``clk_acq``
     - ``clk_gate``
     - ``clk_link``
   * - func slow, setup
     - +0.050 (correlation tag to broadcast register)
     - +0.453 (``rst_acq_n`` to its assertion synchronizer)
     - +7.682
     - +7.125
   * - func fast, hold
     - +0.032 (correlator shadow to accumulator)
     - +0.058 (``ing_data[11]`` to the extraction FIFO's first stage)
     - +0.162
     - +0.078
   * - shift slow, setup
     - +21.011
     - +21.379
     - +21.546
     - +21.486
   * - shift fast, hold
     - +0.032
     - +0.083
     - +0.162
     - +0.094

The end of the whole run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4696 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.0284e+06 wire_length_um=3.0455e+06 power_mw=79.437 period_ns=8.51
            setup_slack_ns=0.050211 hold_slack_ns=0.031622 ... exceptions=34 max_delays_ns=8.81
   SIGNOFF FAIL vostok_dcv (not signed off): 27 passed; failed: slack; open: electrical
   make: *** [Makefile:198: signoff] Error 1
   real    141m8.135s

IR drop was 0.122% on VDD and 0.099% on VSS (1.46 mV) at 79.4 mW. Because the sign-off run failed,
make stopped before the own checks. They were then run with ``make own-checks THREADS=4`` in the same
clone on the same database, and ``make signoff`` now runs them whatever the verdict:

.. code-block:: text

   PASS clk_core   5686 registers  skew 0.431 ns (limit 0.60)  insertion 2.608 ns (limit 2.70)
   PASS clk_acq     980 registers  skew 0.177 ns (limit 0.60)  insertion 1.436 ns (limit 2.70)
   PASS clk_gate     80 registers  skew 0.056 ns (limit 0.60)  insertion 1.185 ns (limit 2.70)
   PASS clk_link    953 registers  skew 0.252 ns (limit 0.60)  insertion 1.688 ns (limit 2.70)
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.173  clears to write stage   0.023  margin   0.196  met
   ORDER fast  rst_core_n raw reset to synchronizer   0.769  clears to write stage  -0.123  margin   0.646  met
   scan_shift: 8 passed, 0 failed
   FOUR-STATE PASS: no control output unknown from 232.001 to 10232.001 ns
   CROSSING RESETS PASS: 4 domain resets, 1909 crossing flip-flops checked
   CURRENT DENSITY PASS: 694,020 wire segments and 50,255 cut arrays checked   (worst 21.6%)
   PASS utilization            51.97% over the L

Every planted case of the own checks failed its check, as it must. The core clock has 0.092 ns of
insertion delay left.

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r14
   * - setup, func slow
     - +0.092 ns
     - +0.050 ns
   * - hold, worst of both modes
     - -0.034 ns (shift, fast)
     - +0.032 ns (fast)
   * - slew pins over the limit
     - 19
     - 20
   * - SRAM outputs over 64 fF
     - 14
     - 0
   * - unbuffered ports
     - 11
     - 0
   * - crossing reset check
     - 1 violation
     - 0
   * - IR drop, worst rail
     - 0.179%
     - 0.122%
   * - core clock insertion delay
     - 2.569 ns
     - 2.608 ns
