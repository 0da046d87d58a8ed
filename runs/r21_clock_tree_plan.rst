r21: clock tree plan
====================

The clock tree step alone, ``make do-4_1_cts do-4_cts`` on 4 threads, on a copy of the legalized
placement ``3_place.odb`` of the release 1.0 RTL and flow (commit 2c01a54), then ``do-5_1_grt`` with
the flow's hook before global routing. The same placement was given the stock tree (release 1.0's
settings) in the baseline build, whose ``4_cts.odb`` and ``5_1_grt.odb`` were measured with the same
scripts. The final settings are those of commit b93a087.

Every figure here is an estimate: skew and insertion delay from ``scripts/report_clock_tree.tcl`` at
the slow corner, and clock power, clock-pin slew and fanout from ``scripts/report_clock_network.tcl``
at the typical corner with every clock toggling at its own rate, both with placement parasitics at
the clock tree stage and global-route parasitics at global route. The power therefore compares trees
and is not the sign-off figure, which rests on the workload's activity and extracted wires (the
stock tree reads 29.5 mW here against 42.7 mW at sign-off).

Cause
-----

With no buffer list, the tree builder used ``sg13g2_buf_16`` for every node, every leaf and every
dummy load, and clustered the memory clock pins of both legs together. From the baseline's log:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
   [INFO CTS-0098] Clock net "gclk_core_regs"
   [INFO CTS-0100]  Leaf buffers 914
   [INFO CTS-0207]  Dummy loads inserted 610
   [INFO CTS-0036]  inserted 26 delay buffers

A leaf of eight registers and its wire is about 40 fF. ``sg13g2_buf_16`` gives at 0.37 pF the slew
that ``sg13g2_buf_2`` gives at 47 fF, and its own input is 17 fF, so most of the 29.5 mW went into
the buffers' own input and internal power. The memory clusters spanned the block and left 0.478 ns of slew on the memory clock pins,
over their limit of 0.476 ns. The gate and link clocks had H-tree buffers driving registers hundreds
of um apart, with 0.220 and 0.213 ns at some clock pins.

Fix
---

``flow/clock_tree.tcl`` (before the tree) follows each clock from its port, counts the registers,
memory pins and gates below the root gate, and places the root gate at the centre of its loads, where
the builder starts the gated tree. ``CTS_ARGS`` in ``flow/config.mk`` sets ``sg13g2_buf_2`` leaves of
up to eight registers within 100 um, ``sg13g2_buf_8`` for the trunk, roots and delay buffers, a
buffer distance of 360 um, memory pins in fours within 150 um, and no dummy loads.
``flow/clock_leaves.tcl`` (after the tree) gives registers far from their driver a leaf buffer of
their own. The specification's section Clock trees derives the sizes.

Each trial changed what the previous one's reports blamed. All are at the clock tree stage; the
repair after the tree adds no clock cell, so trials with and without it compare.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Trial
     - Core insertion
     - Core skew
     - Clock power
     - Finding
   * - Cells only: buf_2 leaves, buf_8 tree, buf_16 roots, 300 um
     - 2.627 ns
     - 0.355 ns
     - 11.48 mW
     - 10 buffer levels below the gate; gate clock pins at 0.245 ns
   * - 600 um
     - 2.333 ns
     - 0.358 ns
     - 9.94 mW
     - four unbuffered H-tree levels: fanout 16, and 32 at the acquisition root
   * - 600 um and branch buffers at 250 um
     - 3.081 ns
     - 0.367 ns
     - 12.44 mW
     - a buffer at every branch point
   * - Two levels of sink clustering, 300 um
     - 2.795 ns
     - 0.637 ns
     - 10.79 mW
     - skew over the limit
   * - 400 um
     - 2.431 ns
     - 0.330 ns
     - 11.12 mW
     - acquisition root still drove 16 (378 um in its top three levels)
   * - 400 um, buf_8 roots and last level
     - 2.311 ns
     - 0.340 ns
     - 9.46 mW
     - buf_16 there cost 0.12 ns and 1.7 mW
   * - 360 um, buf_8, no dummy loads
     - 2.375 ns
     - 0.394 ns
     - 8.86 mW
     - fanout 8 everywhere; one gate clock pin at 0.155 ns
   * - The same with dummy loads
     - 2.354 ns
     - 0.372 ns
     - 9.31 mW
     - dummy loads buy 0.02 ns for 0.33 mW, so none are used

Results
-------

.. code-block:: text

   Clock tree of 4_cts at the slow corner, placement parasitics
   PASS clk_core   5686 registers  skew 0.384 ns (limit 0.60)  insertion 2.375 ns (limit 2.70)  earliest 1.991 ns
   Clock network of 4_cts at the typical corner, placement parasitics
   PASS clk_core   5686 registers 12 memory pins  power   6.98 mW  slew 0.120 ns (0 over 0.150), memories 0.137 ns  fanout 8  limit violations 0
        clk_core buffer  6.973 mW  743 buf_2, 193 buf_8
   Clock network power 8.86 mW
   Split the registers of 19 clock nets onto 36 sg13g2_buf_2
   [INFO RSZ-0032] Inserted 730 hold buffers.

Clock tree stage, placement parasitics, before (stock tree) and after:

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 10 10 11 11

   * - Clock
     - Tree buffers
     - Dummy loads
     - Power (mW)
     - Skew (ns)
     - Insertion (ns)
     - Pin slew (ns)
   * - core
     - 1,309 buf_16 / 743 buf_2, 193 buf_8
     - 612: 102 buf_16, 91 buf_8, 419 inv_1 to inv_8 / none
     - 24.03 / 6.98
     - 0.340 / 0.384
     - 2.530 / 2.375
     - 0.110 / 0.120 (memories 0.478 / 0.137)
   * - acq
     - 222 buf_16 / 134 buf_2, 54 buf_8
     - 134 / none
     - 2.86 / 0.92
     - 0.198 / 0.279
     - 1.427 / 1.485
     - 0.100 / 0.102
   * - gate
     - 33 buf_16 / 19 buf_2, 33 buf_8
     - 8 inv_1 / none
     - 0.31 / 0.20
     - 0.144 / 0.266
     - 1.276 / 1.355
     - 0.220 / 0.075
   * - link
     - 235 buf_16 / 124 buf_2, 62 buf_8
     - 128 / none
     - 2.30 / 0.76
     - 0.360 / 0.340
     - 1.869 / 1.789
     - 0.213 / 0.107
   * - total
     - 1,799 / 1,362
     - 882 / none
     - 29.50 / 8.86
     -
     -
     -

The buffer counts include the delay buffers that balance each free-running branch (50 before, 46
``sg13g2_buf_8`` after, 22 of them in the core) and the 36 leaf buffers of split nets. Every clock
net has a fanout of at most 8 and no Liberty slew or capacitance violation at the typical corner,
where the stock tree had one (``u_fs_ram_2/u_macro/A_CLK``).

Global route, global-route parasitics, before and after:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 16 30

   * - Clock
     - Power (mW)
     - Skew (ns)
     - Insertion (ns)
     - Pin slew (ns)
     - Note
   * - core
     - 24.77 / 7.56
     - 0.319 / 0.398
     - 2.552 / 2.431
     - 0.105 / 0.134
     - memory pins 0.482 / 0.138
   * - acq
     - 2.94 / 0.99
     - 0.184 / 0.301
     - 1.438 / 1.539
     - 0.071 / 0.118
     -
   * - gate
     - 0.31 / 0.21
     - 0.104 / 0.270
     - 1.248 / 1.390
     - 0.134 / 0.084
     -
   * - link
     - 2.36 / 0.80
     - 0.329 / 0.332
     - 1.874 / 1.808
     - 0.241 / 0.116
     - one pin over 150 ps before
   * - total
     - 30.37 / 9.57
     -
     -
     -
     - wire 4.139 / 4.021 m, no overflow

Timing after the hook's repair (``scripts/report_placed_timing.tcl``, worst slack in ns, setup at
the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Setup, clock tree
     - Hold, clock tree
     - Setup, global route
     - Hold, global route
   * - core
     - 0.630 / 0.583
     - 0.033 / 0.030
     - 0.008 / 0.007
     - -0.134 / 0.041
   * - acq
     - 0.395 / 0.498
     - 0.075 / 0.076
     - 0.357 / 0.473
     - 0.080 / 0.071
   * - gate
     - 7.215 / 7.158
     - 0.129 / 0.114
     - 7.395 / 7.091
     - 0.162 / 0.118
   * - link
     - 7.112 / 7.126
     - 0.042 / 0.094
     - 6.715 / 6.768
     - 0.072 / 0.076

Repair inserted 730 hold buffers after the tree (916 before) and 28 at global route (171 before).
Setup at global route is the flow's repair target in both. The baseline's own ``5_1_grt.odb`` reads
-0.134 ns of core hold at the fast corner in the same script, which was not looked into.

Register clock gates
--------------------

The register clock gates of the coming RTL were not available. Four ``sg13g2_slgcp_1`` were planted
in a copy of the placement (300, 18 and 6 core registers, 20 link registers) to see the scripts
handle them. ``flow/clock_tree.tcl`` found and listed all four, the builder gave each a tree of its
own, and every check above passed. The link clock's insertion delay rose from 1.79 to 2.20 ns and
its skew to 0.39 ns, because the gated branch is a few levels deeper than the rest and the builder
delays the free-running branch to match it. The first planted run also showed a synchronizer that no
cluster took, driven from an H-tree buffer 340 um away, at 0.173 ns, which is why
``flow/clock_leaves.tcl`` now takes every clock net that drives registers, not only leaf nets.

With the gated RTL
------------------

On the placement of the gated RTL (58 register gates, commit 548dbac) the same settings gave the core
2.864 ns of insertion delay and 0.611 ns of skew at the clock tree stage, both over their limits, and
19 clock nets over the fanout limit of 8. ``scripts/report_clock_tree.tcl`` and a listing of every
register's arrival showed the cause. The builder hangs each register gate's clock pin at the foot of
the domain's tree, beside the registers, so a gated branch ends a gate and a small tree later than the
free registers, and the builder then pads every other branch to the latency it predicts for the
deepest one. Below the gates its prediction ran longer than the timer's: the free core registers
carried five delay buffers (0.54 ns) and still came last, at 2.778 ns, against 2.689 ns for the
latest gated register.

.. code-block:: text

   clk_core (in)                    0.21    8.72
   clkbuf_0_clk_core/X              0.19    8.91
   u_cg_core/u_cell/GCLK            0.21    9.21
   delaybuf_44_clk_core/X ... _48   0.45    9.72   five delay buffers
   clkbuf_regs_1_clk_core/X         0.09    9.81
   ... six H-tree levels ...        0.94   10.75
   clkbuf_leaf_252_gclk_core_regs   0.27   11.02   u_residual/y_data_q[44]/CLK, 2.778 ns

Below some register gates the builder roots the gated tree in one ``sg13g2_buf_8`` that drives 16 or
32 leaf buffers (the 16 lane shadows, the frame store write data, the link weights), which would fail
the electrical check. The post-tree hook now does two more steps. ``flow/clock_leaves.tcl`` splits
every clock net over the fanout limit into groups of up to eight loads by location, each behind a
buffer of the driver's size (19 nets, 40 buffers). ``flow/clock_balance.tcl`` then trims the padding:
in each round it takes out the delay buffer above the latest register that leaves the lowest latest
arrival, as long as neither that arrival nor the skew grows, and it stops when the latest register
has no delay buffer above it.

Other fixes were tried at the clock tree stage on the same placement and not kept.
``-balance_levels`` is obsolete in this OpenROAD and changed nothing. ``-no_insertion_delay`` left
the gated branches unbalanced (core skew 2.537 ns, 2,021 hold buffers). Moving each deep register
gate's clock pin to a net higher on the tree loaded the trunk with long wires and raised the core
skew to 0.877 ns. Without the split of sparse nets, six core, three gate and one link clock pins
broke the 150 ps slew bar at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Gated RTL, clock tree stage
     - Core insertion
     - Core skew
     - Link insertion
     - Clock slew over 150 ps
     - Nets over fanout 8
   * - settings above
     - 2.864 ns
     - 0.611 ns
     - 2.364 ns
     - 0
     - 19
   * - with the fanout split and the trim
     - 2.681 ns
     - 0.428 ns
     - 2.135 ns
     - 0
     - 0

The clock network then reads 12.2 mW at the typical corner with every clock toggling, against 8.9 mW
for the ungated RTL, since the register gates add 58 branches and their trees. That figure leaves out
that the gated branches are stopped for most of the workload, which only the sign-off power run
counts. The core insertion delay of 2.681 ns is 0.019 ns under the limit at the clock tree stage, and
the stock tree read 0.09 ns more once extracted. The core insertion delay is therefore expected to
exceed 2.7 ns at sign-off; the deepest gated branches set it, and the trim cannot go below them.

Not checked
-----------

* Detailed routing, extraction and the sign-off command, so the skew, insertion delay, slew and
  power here are estimates. The stock tree read 0.09 ns more core insertion delay extracted at
  sign-off than here, so about 2.47 ns is to be expected for the core.
* The workload's power, and so the new clock network's share of the 45 mW target.
* Sign-off's check of registers on port paths (within 2% of the period or 300 ps of the mean).
* Liberty slew and capacitance limits at the slow and fast corners on clock nets; the report judges
  them at the typical corner, and the flow's repair at both others.
* The real register gates. The planted test shows that a domain's insertion delay grows with the
  depth of its gated branches, which is the main risk to the 2.7 ns limit in the core.
* The two buffers that the builder puts on each port net ahead of the root gate cost about 0.3 ns of
  insertion delay and were kept.
