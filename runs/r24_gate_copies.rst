r24: register gates copied by leaf group
========================================

Run r23 missed the core clock's insertion delay and skew once routed (3.446 ns and 1.215 ns against
2.7 and 0.6 ns). Its 58 register clock gates were loads at the leaves of each domain's tree, and the
builder rooted a tree of its own below each gate. The frame store write data of pair 1, 64 registers
spread along two memories, sat four levels below its gate, and arrived 1.0 ns after the ungated
registers:

.. code-block:: text

   u_frame_store/g_ram[1].u_cg_wdata/u_cell      sg13g2_slgcp_1   out 2.404
   clkbuf_0_u_frame_store/g_ram[1].wdata_clk     sg13g2_buf_8     out 2.614  fo 8
   clkbuf_3_3_0_u_frame_store/g_ram[1].wdata_clk sg13g2_buf_8     out 2.870  fo 2
   clkbuf_4_6__f_u_frame_store/g_ram[1].wdata_clk sg13g2_buf_8    out 3.126  fo 1
   u_frame_store/clkbuf_split_23455              sg13g2_buf_2     out 3.444  fo 4

The fix makes every register gate a leaf of its domain's tree:

* ``flow/clock_gate_clones.tcl`` (before the tree) splits each gate's registers by location into groups
  of up to eight within 100 um and gives each group a copy of the gate, with the same enable and test
  enable, at the group's centre. The 58 gates became 1,041. The enables, now driving up to 32 gates,
  are buffered by ``repair_design``.
* ``flow/clock_gate_leaves.tcl`` (after the tree) replaces the two or three levels of
  ``sg13g2_buf_8`` that the builder roots below every gate by one leaf buffer. Driven by the gate
  alone, eight clock pins saw 205 ps of slew at the typical corner, over the bar of 150 ps.
* ``flow/clock_ports.tcl`` puts a ``sg13g2_buf_8`` at each clock pin. The builder's first buffer sat
  beside the root gate, 1,420 um from the ``clk_core`` pin, and saw 0.30 ns of slew from the port's
  driver.
* The leaf cell is ``sg13g2_buf_4`` in place of ``sg13g2_buf_2``.

Each step was tried on a copy of run r23's legalized placement (commit 7781bc8 RTL, 7 threads) and
judged at the clock tree step and at global route with ``scripts/report_clock_tree.tcl``, whose
global-route figures use the router's parasitics. The equivalence, structure and crossing checks of
the sign-off command passed on the global-route database with the copied gates
(``signoff run ... --only equiv,structure,crossings``).

Core clock
----------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree, core insertion / skew in ns
     - clock tree step
     - global route
     - routed, extracted
   * - r23, one gate for each bank
     - 2.681 / 0.428
     - 3.117 / 0.807
     - 3.446 / 1.215
   * - gate copies, gate driving its registers
     - 2.481 / 0.404
     - 2.707 / 0.567
     - not routed
   * - gate copies, one ``sg13g2_buf_2`` below each gate
     - 2.525 / 0.355
     - 2.687 / 0.443
     - not routed
   * - the same, ``sg13g2_buf_4`` leaves
     - not read
     - 2.636 / 0.415
     - 2.691 / 0.611
   * - the same, with the clock pin buffers (the flow now)
     - 2.480 / 0.345
     - 2.586 / 0.395
     - 2.688 / 0.583

The routed figures are ``scripts/report_clock_tree.tcl`` on the detailed-routed database with
OpenRCX's extraction, before the ECO. The gate driving its registers directly broke the clock slew bar
on 986 core clock pins and was not kept. A trunk of ``sg13g2_buf_16`` (root and tree buffers) was
tried with the copies and read 2.68 ns at the clock tree step, later than ``sg13g2_buf_8``, and was
stopped there. A non-default rule of double width and spacing on every clock net (``-apply_ndr full``)
was tried with the kept flow. It read the same at the clock tree step, since the estimate does not
see the width, and detailed routing still left 5 violations after 15 rounds of guide repair, about
50 minutes in, where it was stopped. The rule was not kept.

Once routed, the core's latest registers are the read registers of ``u_fs_ram_1``, in the channel
between the lower frame store memories. The H-tree buffer that feeds their leaves stands above
``u_fs_ram_1`` and also feeds leaves 400 um higher, so its net crosses the memory:

.. code-block:: text

   clkbuf_6_43__f_gclk_core_regs   sg13g2_buf_8   out 2.185   load 2.340  fo 6
   clkbuf_leaf_332_gclk_core_regs  sg13g2_buf_4   out 2.689   load 2.691  fo 8

The earliest are gated registers of the frame store's ``y_data`` bank, at 2.105 ns. Both margins are
small (12 ps of insertion delay and 17 ps of skew), so the closing run decides the ``clock_tree``
item.

Other domains (routed, extracted): ``clk_acq`` 1.956 / 0.377 ns, ``clk_gate`` 1.399 / 0.287 ns,
``clk_link`` 1.951 / 0.209 ns, against r23's 1.897 / 0.476, 1.368 / 0.259 and 2.061 / 0.219 ns.

Clock network
-------------

``scripts/report_clock_network.tcl`` at the clock tree step, typical corner, every clock toggling at
its rate (this is not the workload's power, which the sign-off run measures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Domain
     - cells (kept flow)
     - mW, ``sg13g2_buf_2`` leaves
     - mW, ``sg13g2_buf_4`` leaves
   * - ``clk_core``
     - 1,385 leaves, 347 trunk, 785 gates
     - 14.16
     - 15.62
   * - ``clk_acq``
     - 279 leaves, 86 trunk, 172 gates
     - 1.84
     - 1.98
   * - ``clk_gate``
     - 12 leaves, 38 trunk, 1 gate
     - 0.19
     - 0.21
   * - ``clk_link``
     - 161 leaves, 47 trunk, 87 gates
     - 0.84
     - 0.94
   * - total
     -
     - 17.04
     - 18.75

Run r23 read 12.2 mW the same way. The gates' clock pins, about 6 uW each with every clock toggling,
are the increase. On the workload they toggle in every cycle of their domain, while the leaf buffers
below them toggle only when their bank loads. Worst clock-pin slew at the typical corner is 75 ps.

Not run
-------

This run used run r23's placement, which predates the scan stitching change of commit a1e11c9, so its
chains differ from a build of the head. The kept flow went on through detailed routing and the timing
ECO (36.5 minutes on 7 threads), but the work folder was lost with the machine before any check read the
ECO's database: no workload power, post-ECO clock tree, DRC, LVS, mutant or sign-off run was made on it.
The closing run of release 1.1 builds the same flow from synthesis and gives these figures.
