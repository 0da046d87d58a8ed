r22: first whole run of the gated RTL
=====================================

Run r22 is one ``make signoff RECORD=--record THREADS=8`` of commit 548dbac in a build folder of its
own: the register clock gates of run r20 and the clock tree settings of run r21 as they stood on the
ungated RTL (commit bbe66a3). It was the first look at the power of the gated design on the locked
workload, and at what the new tree does once routed.

Power
-----

The power check passed at 27.6 mW against the goal of 45 mW, from 79.4 mW in release 1.0. Summed from
``power/instances.tsv`` by kind of cell:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Count
     - r19, mW
     - r22, mW
   * - flip-flops
     - 7,697 / 7,699
     - 32.9
     - 16.3
   * - clock buffers, delay buffers and dummy loads
     - 1,931 / 2,013
     - 42.7
     - 8.8
   * - clock gates
     - 4 / 62
     - not read
     - 0.1
   * - SRAMs
     - 8
     - 1.1
     - 1.1

What failed
-----------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 19 pins over; worst clkbuf_0_u_link/u_config/weight_clk/X 32 (at most 8),
         clkbuf_0_u_deconvolver/u_array/group[0].lane[0].used.u_lane/shadow_clk/X 16 (at most 8)
   FAIL  crossings    8 of 9 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ext_fifo.rd_bin[2] (clk_core) to
         u_ext_fifo.g_rd_sync[2].u_sync.meta (clk_acq)
   FAIL  rebuilt      1 of 7 items passed

* The tree builder roots the tree below some register gates in one buffer that drives 16 or 32 leaf
  buffers. ``flow/clock_leaves.tcl`` now splits every clock net over the fanout limit (run r21).
* Synthesis now keeps the top bit of the extraction FIFO's binary read pointer as the register that
  also serves the Gray pointer, as it did for the write pointers before. The bit is listed with the
  Gray pointers in the synchronizer entry of ``signoff/vostok_dcv.toml``.
* ``rebuilt`` compares the committed views of release 1.0 with views of another design, and fails
  until the views are committed again from the database of release 1.1.

Every other check passed: slack in both modes at every corner, clocks, sdc, constrained, routing,
antenna, grid, ir, lvs, gatesim, equiv, rtl, coverage (99.0% lines, 95.1% branches) and mutants (29 of
30, 19 of 20). The bench took 46 s for its twelve runs, over the 40 s that the sign-off command asks
for, because Verilator schedules each of the 62 gated clocks. The DRC result is given below.

The own check ``clock-tree-final`` failed on the core clock: 3.573 ns of insertion delay and 1.338 ns
of skew, extracted, against 2.622 and 0.445 ns in release 1.0. The latest registers sit behind the
frame store write-data gates and beside the frame store SRAMs, whose Metal4 blockage makes the routed
clock wires detour, which small leaf buffers drive slowly. Run r23 carries the fanout split and the
trim of run r21, and shows the same cause.

The check-floorplan target of continuous integration, on its own placement of this RTL, failed on the
link chain, which the stitcher had ended on a ``lnk_tx_data`` register. The register reaches its
output port through a port buffer, which the stitcher's test of "drives an output port" missed.
``flow/scan_chains.tcl`` now follows port buffers, and the check takes a chain as ended when it
reaches its own ``scan_out``, whatever other port its last register drives.

DRC
---

The kit's deck found nothing in the main rules (``front``, ``back``, ``wells``) and in five of the
six parts of its extra rules. The sixth part (``extra4``) runs on one core and was still running
after 77 minutes when this record was written, so the run's verdict and its own checks are not in
this record, and DRC is not judged on the gated RTL.
