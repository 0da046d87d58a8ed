r18: third closing run, with the ECO margins
============================================

``make signoff THREADS=8 RECORD=--record`` in a fresh clone of commit cce10b4 with an empty
``build/``. The commit holds the ECO's slew listing at the flow's margin and its setup margin of
0.1 ns (run r17, trial B), the views that ``make views`` wrote from trial B's database in ``views/``,
the two ``[[rebuilt]]`` entries, and an empty ``signoff/pending``. The run took 160 minutes, DRC
79 of them.

The base flow gave the same ``6_final.odb`` as r14 and r16 (checksum
``f0db13e955ee79fc2cd31157318ba624``), and the ECO gave the same ``6_final.odb`` and ``6_final.v`` as
trial B, byte for byte. Every figure below therefore equals trial B's.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      4 of 7 items passed, 0 s
           fail views/vostok_dcv_func_slow.lib: 2 entries differ from build/views/vostok_dcv_func_slow.lib:
                vostok_dcv/rst_por_n/timing/(its groups), vostok_dcv/rst_por_n/timing/(its groups)
           fail views/vostok_dcv_shift_fast.lib: ... rst_por_n ...
           fail views/vostok_dcv_shift_slow.lib: ... rst_por_n ...
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 4759 s
   figures: ... cell_area_um2=1.0293e+06 wire_length_um=3.0463e+06 power_mw=79.448 period_ns=8.51
            setup_slack_ns=0.17921 hold_slack_ns=0.031183 ...
   SIGNOFF FAIL vostok_dcv (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   real    160m2.325s

Every other check passed, DRC, LVS, IR drop, the netlist simulations, equivalence and crossings
among them. The rebuilt check failed on three Liberty views of a database that was equal to the bit.
The pin ``rst_por_n`` has three setup arcs, to ``clk_gate``, ``clk_link`` and ``clk_core``, and
``write_timing_model`` wrote them in another order in this run than in trial B's, with the same
values. The other three views and the LEF were equal.

Fix: ``scripts/write_views.tcl`` sorts each pin's timing groups by their text after
``write_timing_model`` (commit 62af31c), which Liberty allows. Sorted that way, each of r18's six
views equals the copy now in ``views/``, which the new script wrote from the same database.

The record was written from this run (``runs/signoff.csv``). Against r14's record the run's figures
had passed the record check on trial B's database, 20 of 20.

Own checks
----------

``make signoff`` ran the own checks after the failed sign-off run, on the same database:

.. code-block:: text

   PASS utilization            51.97% over the L
   PASS clk_core   5686 registers  skew 0.445 ns (limit 0.60)  insertion 2.622 ns (limit 2.70)
   PASS clk_acq     980 registers  skew 0.177 ns (limit 0.60)  insertion 1.436 ns (limit 2.70)
   PASS clk_gate     80 registers  skew 0.056 ns (limit 0.60)  insertion 1.185 ns (limit 2.70)
   PASS clk_link    953 registers  skew 0.252 ns (limit 0.60)  insertion 1.688 ns (limit 2.70)
   scan_shift: 8 passed, 0 failed
   FOUR-STATE PASS: no control output unknown from 232.001 to 10232.001 ns
   CROSSING RESETS PASS: 4 domain resets, 1909 crossing flip-flops checked
   CURRENT DENSITY PASS: 694,843 wire segments and 50,255 cut arrays checked   (worst 25.66%)
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.173  clears to write stage   0.023  margin   0.196  met

Every planted case failed its check. The ECO's 38 buffers loaded the core clock tree a little
(insertion 2.608 to 2.622 ns) and raised the worst use of a supply wire from 21.6% to 25.7% of the
technology's limit, on a Metal1 cell pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r18
   * - setup, func slow
     - +0.050 ns
     - +0.179 ns
   * - hold, worst of both modes
     - +0.032 ns
     - +0.031 ns
   * - slew and capacitance pins over a limit
     - 20 and 1
     - 0 and 0
   * - IR drop, worst rail
     - 0.122%
     - 0.138%
   * - core clock insertion delay
     - 2.608 ns
     - 2.622 ns
   * - cell area
     - 1.0284 mm2
     - 1.0293 mm2
   * - verdict
     - FAIL (slack, electrical)
     - FAIL (rebuilt)
