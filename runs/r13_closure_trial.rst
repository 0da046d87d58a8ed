r13: closure trial, read registers at the memory pins
=====================================================

The first run of the closure changes (commit cf19084): the SRAM read registers placed in front of their
output pins before global placement (``flow/memory_registers.tcl``), buffers on ``scan_in``,
``scan_out``, ``scan_en`` and ``test_mode`` (``flow/port_buffers.tcl``), repair to 80% of the slew
and capacitance limits, and the ECO in two sessions on the sign-off command's extraction. It ran as
``make eco WORK=build/r10 THREADS=8`` in the working checkout.

The run read its sources from the working checkout, and the link transmit change (run r10) was
merged there while it was in global routing. The flow then started again from synthesis with the new
RTL, and the reset order bound of run r11 (at 0.15 ns) reached it from the tree stage on. Its figures
are therefore a trial only, and the closing run (r14) was started from a clean clone instead.

Placement and global route
--------------------------

.. code-block:: text

   Memory read registers: 448 placed in front of their pins, 64 outputs unread
   Scan chain 0 on clk_core: 1137 flip-flops, u_frame_store/ram_wdata\[2\]$_DFFE_PN0P_ to ...
   [INFO RSZ-0094] Found 1 endpoints with setup violations.        (tree, u_rst_acq/assert_meta_n, -0.226 ns)
   [INFO RSZ-0032] Inserted 920 hold buffers.
   TopMetal1         116960         10260            8.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4092861 um
   [INFO RSZ-0034] Found 15 slew violations.                       (after global route, 20% margin)
   final |  0 |  4 |  2 |  0 |  1 | +0.0% | 0.068 | ...            (setup after global route)

The 64 unread outputs are the two-port memories' ports that no logic reads. All 18 test port buffers
were placed. Global routing had no overflow, and setup was met after it.

Frame store placement
---------------------

Share of the frame store's cell area (``u_frame_store`` and the memory wrappers) by place, on the
legalized placement, measured on r08 and on the closing run r14, whose placement matches this one:

.. list-table::
   :header-rows: 1

   * - Place
     - r08
     - r14
   * - pin channels of the pairs
     - 48.7%
     - 55.8%
   * - west of the pairs, at the channel mouths
     - 16.1%
     - 17.6%
   * - between the pairs, behind a memory
     - 32.0%
     - 23.5%

The shared control, the ingest beat registers and the deconvolver's read mux stay between the pairs,
because they serve all four memories. ``doc/images/frame_store_r08.png`` and
``doc/images/frame_store.png`` (``scripts/frame_store_picture.tcl``) show the two placements.

Detailed route
--------------

.. code-block:: text

   violation type: Short
           srcs: net:fs_rdata\[105\] net:fs_rdata\[106\]
           bbox = (2132.9900, 344.8400) - (2134.6300, 490.5400) on Layer TopMetal1
   [INFO DRT-0199]   Number of violations = 3.                      (iterations 7 to 33)
   [INFO DRT-0199]   Number of violations = 6.                      (after the antenna round)

Three read nets of ``u_fs_ram_1``, driven by registers in its channel and read between the pairs,
were left on one TopMetal1 track over the memory, which the router no longer moved. The run was
stopped after 56 iterations. The ECO now reads the flow's routing report and unroutes the nets in it
(commit 08a4528), so that they get new global routes with the rest that it routes again. Its parsing
was checked on this report (3 nets found in the database); the step has not yet been run on a
database that needs it, since the closing run routed clean.

Not checked: the ECO, sign-off and the own checks were not run on this database.
