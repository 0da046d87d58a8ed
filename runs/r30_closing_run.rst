r30: the layout of the mends, with the ECO's check round
========================================================

This run lays out the RTL of the run control mends with three more changes to the RTL. A ``RUN_END``
is matched to its run by the core's count of ``RUN_END`` events written to the transmit FIFO, in
place of the run tag, which came round after 32 runs (design review H5). The acquisition acknowledge
stays high while a beat is in the extraction FIFO's write stages (H6), and the core copies its count
when it enters the run (H7). The flow gained the clear delay of the link and acquisition resets
(``flow/reset_clear_delay.tcl``), output port buffers placed at their pins, the memory read registers
released for legalization before global routing, and the ECO's check round
(``flow/eco_check.tcl``).

The layout ran from a clean clone: ``make finish THREADS=8`` at commit 9dc2df4, restarted at global
routing at commit 37c1c4c (below), then ``make eco views THREADS=8`` (65 min), then ``signoff run
--record`` with 8 threads and the own checks beside it, from the clone pulled to commit 1052029. The
commits after 9dc2df4 change no RTL and no flow step before global routing.

Flow
----

.. code-block:: text

   4_1_cts     Elapsed time: 18:02.56
   5_1_grt     Found 175 antenna violations ... Inserted 110 diodes ... Found 0 antenna violations.
   5_2_route   Number of violations = 15993, 3367, 2553, 71, 3, 3, 0, (antennas) 282, 10, 4, 0
               Elapsed time: 25:10.27

The first global route stopped in its own legalization check::

   [WARNING DPL-0005] Overlap check failed (1).
    u_est_ram_0/b_rdata\[0\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps u_est_ram_0/a_rdata\[0\]$_DFF_P_ (sg13g2_sdfrbpq_1)
   [ERROR DPL-0033] detailed placement checks failed.

The memory read registers are FIRM from before global placement, so that the placer leaves them in
front of their SRAM pins. Repair at global route upsized one of them, and the detailed placer, which
moves no FIRM cell, left the overlap. The registers are now PLACED from the global route hook on
(commit 37c1c4c), and the stage ran again from the clock tree's database.

ECO and its check round
-----------------------

.. code-block:: text

   shift hold       -0.13 -> +0.03 ns
   functional       setup 0.00 -> +0.16 ns, hold -0.23 -> +0.03 ns (the ECO's own estimate)
   eco.tcl          3948 nets changed or on off-grid pins, 3505 of them unrouted
                    Number of violations = 7050, 3482, 3364, 69, 1, 1, 0; antenna rounds 9 nets, 1 net, 0
   check round      ECO check: setup 0.015 ns, hold 0.020 ns, 2 slew, 1 capacitance and 6 fanout violations
                    2 drivers upsized, 6 fanout buffers, 2 cells resized for setup, 13 hold buffers
                    3096 nets changed or on off-grid pins, 3013 of them unrouted
                    Number of violations = 4000, 1823, 1731, 48, 0; antenna round 6 nets, 0

The check round read the sign-off command's extraction of the ECO's result. There the ECO's estimate
of +0.16 ns was +0.015 ns, and three nets were over their slew or capacitance limit and six over the
fanout limit, which the sign-off run's electrical check would have failed. Tried first on run r29's
database, the round took that database's setup from -0.531 to +0.146 ns and its hold to +0.032 ns in
the sign-off extraction of its result, with two cells resized.

The views' resolved constraints agreed with their source at every mode and corner:

.. code-block:: text

   PASS func setup at slow: resolved 0.2969 ns, source 0.2969 ns, difference 0.0000 ns
   PASS func hold at fast: resolved 0.0111 ns, source 0.0111 ns, difference 0.0000 ns
   PASS shift setup at slow: resolved 0.7560 ns, source 0.7560 ns, difference 0.0000 ns
   PASS shift hold at fast: resolved 0.0111 ns, source 0.0111 ns, difference 0.0000 ns

Sign-off
--------

A first ``signoff run --record`` was stopped after its first checks. Its crossings check found the
transmit FIFO's read pointer top bit unlisted::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tx_fifo.rd_bin[4] (clk_link) to
   u_tx_fifo.g_rd_sync[4].u_sync.meta (clk_core)

Synthesis kept the binary name for the bit that equals the Gray one, as it does for the write pointer
already listed, and the entry was added. With that, the committed views of this database and the
closed pending rows (commit 1052029), the second run started.

The second run, ``signoff run --record`` with 8 threads (1 h 38 min, most of it DRC), gave:

.. code-block:: text

   SIGNOFF PASS vostok_dcv: 30 passed; not applicable: frozen, levels, faults, record
   slack  setup/func/slow_1p08V_125C   0.28047 ns, u_frame_store/remaining[3] to u_frame_store/g_ram[2].u_cg_wdata/u_cell_1/GATE
          setup/func/fast_1p32V_m40C   0.16623 ns, rst_link_n to u_link/parser_meta_n/D
          hold/func/fast_1p32V_m40C    0.011123 ns, u_frame_store/g_ram[2].wdata[23] to u_fs_ram_2/rdata[13]/SCD
          setup/shift/slow_1p08V_125C  0.75601 ns
   ir     drop/VDD 0.072917 % (at most 3), 0.875 mV;  drop/VSS 0.07 %, 0.84 mV
   size   44392 cells (at most 93000), buffers and ties aside
   drc    ran 862 KLayout rules, no marker; lvs clean
   goals  power_mw 35.677 (at most 45), bench_frame_cycles 2.4214e+05, frame_cost_ratio 0.8957
   rebuilt  0 entries differ in each of the six Liberty views, the LEF equal

Power on the workload at the typical corner is 35.7 mW: 16.7 mW in the clock network, 16.6 mW in the
flip-flops, 1.4 mW in other logic and 1.1 mW in the SRAMs. The record run writes
``runs/signoff.csv``, so its ``record`` check has nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
     - r30
   * - Setup, func, slow
     - +0.290 ns
     - -0.531 ns (views' session)
     - +0.280 ns
   * - Hold, fast
     - +0.029 ns
     - not read
     - +0.011 ns
   * - Core clock insertion, skew
     - 2.620, 0.535 ns
     - 2.711, 0.589 ns
     - 2.641, 0.559 ns
   * - Link reset order, fast
     - -0.272 ns
     - -0.352 ns
     - +0.357 ns
   * - Views against the block
     - ``gate_extract`` transition over its bar
     - not run
     - every arc within its bar
   * - Power
     - 35.6 mW
     - not read
     - 35.7 mW

Own checks
----------

``make clock-tree-final`` (slow corner, extracted), registers and memories judged together:

.. code-block:: text

   PASS clk_acq     984 sinks      skew 0.368 ns (limit 0.60)  insertion 1.976 ns (limit 2.70)
   PASS clk_core   5710 sinks      skew 0.559 ns (limit 0.60)  insertion 2.641 ns (limit 2.70)
        clk_core   5698 registers  skew 0.559 ns  insertion 2.641 ns  earliest 2.082 ns, 12 memories  arrival 2.282 to 2.588 ns
   PASS clk_gate     85 sinks      skew 0.243 ns (limit 0.60)  insertion 1.375 ns (limit 2.70)
   PASS clk_link    972 sinks      skew 0.230 ns (limit 0.60)  insertion 1.955 ns (limit 2.70)

``make check-views`` passed every view, the output buffers now standing at their pins. ``make
check-crossing-resets`` checked 1,930 crossing flip-flops, ``make four-state`` found no control output
unknown from 232 ns to 10.2 us, and ``make check-floorplan`` read 52.10% over the L.

``make scan-shift`` failed at first on chain 5:

.. code-block:: text

   Chain 5: 98 flip-flops on clk_acq, ... starts at cell u_ext_fifo/g_entry[2].word[131]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1), not at scan_in[5]
   CHAIN 5 length 98 measured 984 checked 4526 wrong 1912 unknown 886 from cycle 98 FAIL

The simulation measured all 984 flip-flops of the chain. The check's netlist reader matched no
connection on a net named ``\u_ext_fifo/wr_written_data [130]``, an escaped bus from the extraction
FIFO's new output port, so its trace of the chain stopped there. The reader now takes the bit select
after an escaped name (commit af71806). Run again on the same netlist, every chain passed, chain 5 with all 984
flip-flops, and the planted faults were caught.

``make check-reset-order`` read the views' extraction of the same database, since the own checks
ran beside the sign-off run (``SPEF_DIR=build/orfs/signoff_views/parasitics``):

.. code-block:: text

   ORDER slow  rst_acq_n  raw reset to synchronizer   0.957  clears to write stage     1.311  margin   2.268  met
   ORDER slow  rst_core_n raw reset to synchronizer   1.508  clears to write stage     0.562  margin   2.070  met
   ORDER slow  rst_link_n raw reset to synchronizer   0.721  clears to capture stage   1.113  margin   1.833  met
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.384  clears to write stage     0.174  margin   0.558  met
   ORDER fast  rst_core_n raw reset to synchronizer   0.672  clears to write stage    -0.131  margin   0.542  met
   ORDER fast  rst_link_n raw reset to synchronizer   0.146  clears to capture stage   0.211  margin   0.357  met

Both plants moved their reset's line to MISSED. ``make check-current-density`` read the sign-off run's
supply analysis after it ended: worst use 14.04% of the limit (VSS, Metal1), no wire or cut over it.
Every planted case of the own checks was caught. The stop regression passed over 16 seeds on the RTL
of commit 9dc2df4.

Not run: the release run under the release bars, which is the next step toward release 1.1.
