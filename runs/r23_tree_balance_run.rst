r23: gated RTL with the balanced tree
=====================================

Run r23 took the gated RTL from synthesis through the clock tree of commit 6123d9b (the fanout split
and the trim of run r21), routing, the timing ECO and ``make views`` on 7 threads, in a build folder
of its own. The sign-off command then ran every check but DRC, the mutants, ``rebuilt`` and
``record``, with the configuration of commit a97eb60 (``signoff run ... -D work=build/orfs2 --only
...``), and the own checks ran on its database. Its RTL equals run r22's, whose mutant and DRC
figures stand for it.

.. code-block:: text

   SIGNOFF FAIL vostok_dcv (not signed off): 24 passed; failed: goals; not run: lock, mutants, frozen,
   placement, drc, rebuilt, levels, faults, record
   ERROR goals        5 of 6 items passed
         error die_area_um2: this run measured no figure die_area_um2
         pass power_mw: 27.48 (at most 45)

The goals check failed only because the die area is measured by the placement check, which the
``--only`` list left out. The frozen outline is unchanged (``make check-floorplan``: 52.05% over the
L).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group, typical corner, workload run
     - r19 (release 1.0), mW
     - r23, mW
   * - clock network
     - 44.1
     - 8.8
   * - sequential
     - 32.9
     - 16.3
   * - combinational
     - 1.3
     - 1.3
   * - SRAMs
     - 1.1
     - 1.1
   * - total
     - 79.4
     - 27.5

The clock network fell by 35.3 mW: 2,013 clock cells of sizes 2 and 8 in place of 1,931 of size 16,
and no dummy loads. The flip-flops fell by 16.6 mW, since 3,894 of them see a clock edge only when
they load. Internal power is 20.9 mW and switching power 6.5 mW.

Clock trees
-----------

.. code-block:: text

   PASS clk_acq     980 registers  skew 0.476 ns (limit 0.60)  insertion 1.897 ns (limit 2.70)
   FAIL clk_core   5686 registers  skew 1.215 ns (limit 0.60)  insertion 3.446 ns (limit 2.70)
   PASS clk_gate     80 registers  skew 0.259 ns (limit 0.60)  insertion 1.368 ns (limit 2.70)
   PASS clk_link    953 registers  skew 0.219 ns (limit 0.60)  insertion 2.061 ns (limit 2.70)

At the clock tree stage the core read 2.681 ns and 0.428 ns. Once routed and extracted, the median
core register arrives at 2.495 ns and 99% by 2.871 ns, but the write-data registers of frame store
pair 1 arrive at 3.342 to 3.446 ns, behind the split buffers of their gate, and the frame store read
registers and the SRAM clock pins at up to 3.24 ns. All of them sit round the frame store SRAMs,
whose Metal4 blockage makes the clock wires detour, while the placement estimate drew them straight.
The stock tree of release 1.0 drove such wires with ``sg13g2_buf_16`` and lost little to the detours.
The sign-off command's own clock checks passed (clock-pin slew 131 ps at typical, every port register
within bounds), and setup and hold passed in both modes, so the miss stands against the
specification's insertion and skew limits, which only the own check judges. It is listed in
``signoff/pending``.

Timing and the rest
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r19
     - r23
   * - setup, func, slow
     - +0.179 ns
     - +0.127 ns
   * - setup, shift, slow
     - +1.051 ns
     - +0.670 ns
   * - hold, worst, fast
     - +0.031 ns
     - +0.019 ns
   * - port skew
     - 0.158 ns
     - 0.235 ns
   * - IR drop
     - 0.138% (1.66 mV)
     - 0.073% (0.87 mV)
   * - logic cells
     - 44,390
     - 44,534

Setup is above the ECO's repair margin of 0.1 ns. Hold has 19 ps left after the 50 ps uncertainty,
12 ps less than in release 1.0, since the ECO repairs hold only to zero and the new tree moves the
registers' arrivals. Passed besides: electrical (every clock net within the fanout limit of 8),
crossings, equiv, rtl, gatesim, lvs, routing, antenna, grid, ir, clocks, sdc, constrained,
exceptions, corners, coverage, bench (frame time 242,140 cycles, cost ratio 0.896, stop and restart
latency 4 and 4).

Own checks
----------

Every own check ran on r23's database and its sign-off extraction, with its planted case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Planted case
   * - ``clock-tree-final``
     - fails on the core clock, as above
     - not run
   * - ``check-floorplan``
     - passes, 52.05% over the L, 7,699 flip-flops on 8 chains
     - not run
   * - ``scan-shift``
     - passes, every chain shifts
     - caught
   * - ``four-state``
     - passes, no control output unknown
     - caught
   * - ``check-crossing-resets``
     - passes
     - caught
   * - ``check-current-density``
     - passes, worst 15.3% of the limit (``VSS``, Metal1)
     - caught
   * - ``check-reset-order``
     - passes, margin +0.300 ns on ``rst_acq_n`` at the fast corner
     - caught
   * - ``check-views``
     - fails on the slow views alone, in both modes, on one value: the rise transition of
       ``gate_extract`` at 74 fF, 5.15 ps from the block against the bar of 5 ps. Every other
       value is within its bar, the scalar arcs within 0.01 ps and clock to output within
       94 ps of a bar of 268 ps (``core_busy`` at 2.4 pF)
     - caught

Not checked
-----------

* DRC and the mutants on this database. Run r22, of the same RTL, gives them.
* ``rebuilt`` and ``record``: the committed views and ``runs/signoff.csv`` are release 1.0's.
* A clean rebuild. This run reused nothing of r22's results but was not made from a clean checkout.
