r04: scan chains, clock tree and global route
=============================================

Synthesis through global route of commit 74d875f on 6 threads (``make grt``), with the eight scan chains
stitched after global placement and timing repaired after the clock tree at both corners.

Scan
----

``scripts/check_floorplan.tcl`` on the legalized placement:

.. code-block:: text

   PASS chains                 7698 flip-flops on 8 chains

Chains 0 to 4 hold 1,137 or 1,138 core flip-flops each, chain 5 holds 980 acquisition flip-flops,
chain 6 the 80 of the gate domain and chain 7 the 952 of the link domain. Without lifting the case
analysis on ``scan_en`` and ``test_mode`` ahead of placement repair, ``scan_en`` stayed one net of
7,699 pins and antenna repair at global route ran for over 20 minutes before it was stopped. The
repair now buffers both nets.

Clock tree
----------

``scripts/report_clock_tree.tcl`` on ``4_cts.odb``, slow corner, placement parasitics:

.. code-block:: text

   PASS clk_acq     980 registers  skew 0.217 ns (limit 0.60)  insertion 1.681 ns (limit 2.70)
   FAIL clk_core   5686 registers  skew 0.430 ns (limit 0.60)  insertion 3.155 ns (limit 2.70)
        clk_core     12 memories   arrival 2.769 to 3.057 ns
   PASS clk_gate     80 registers  skew 0.172 ns (limit 0.60)  insertion 1.582 ns (limit 2.70)
   PASS clk_link    952 registers  skew 0.306 ns (limit 0.60)  insertion 2.084 ns (limit 2.70)

The core clock misses its insertion limit by 0.455 ns. About 0.85 ns of it is spent before the clock
gate, on 1.2 mm of wire from the ``clk_core`` pin on the right edge to the gate at the centre of the
core registers, and the rest in about twelve levels of ``sg13g2_buf_16`` across both legs. Trials of
the buffer distance gave 3.80 ns at 100 um, 3.40 at 200, 3.14 at 300 (the setting kept) and 2.95 at
500, where skew rose to 0.53 ns. Repeaters on the pin's wire and ``repair_clock_nets`` raised the skew
to between 0.9 and 1.9 ns. Moving the ``clk_core`` pin toward the registers, and routing the tree on
Metal4 and Metal5, are the next steps.

Timing after the tree
---------------------

The hook read the constraints again with the tree built and inserted 927 hold buffers.
``scripts/report_placed_timing.tcl`` with ``TIMING_STAGE=4_cts``:

.. code-block:: text

   TIMING slow  clk_core      setup    0.537  hold    0.054
   TIMING slow  clk_acq       setup    2.783  hold     0.35
   TIMING slow  clk_gate      setup    6.967  hold    0.399
   TIMING slow  clk_link      setup     7.11  hold    0.286
   TIMING slow  asynchronous  setup    3.537  hold    0.602
   TIMING fast  clk_core      setup     5.13  hold    0.029
   TIMING fast  clk_acq       setup    5.255  hold    0.037
   TIMING fast  asynchronous  setup     6.51  hold    0.036

The SRAM hold miss of r03 is repaired, and every clock meets setup and hold at both corners.

Global route
------------

Global routing converged with no overflow after its extra iterations (wire length 3.996 m, 447,850
vias). Antenna repair cleared the last violation. The flow's report after global route reads ``wns
max 0.00``, ``tns max 0.00`` and a worst slack of +0.02 ns. Detailed routing was not run. Stage times
on 6 threads: synthesis 1:12, floorplan 0:24, global placement 3:10, resizing and detailed placement
2:20, clock tree 1:58, global route 4:16.

Not checked: in a trial run with the same settings, slew on the ``u_fs_ram_2`` clock pin read 0.46 ns against 0.38 ns at the clock tree stage,
and at global route one net had a fanout of 9 against 8 and the SRAM outputs a load of 0.07 pF against
0.06. Sign-off's electrical check has not run on these.
