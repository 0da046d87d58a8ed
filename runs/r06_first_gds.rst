r06: first GDS
==============

The whole flow from synthesis on 4 threads (``make finish WORK=build/r06``, commit 22b3435), with clock
wires estimated and routed on Metal4 and Metal5, signals up to Metal5, and Metal4 blocked over the
SRAMs. It was the first run to reach detailed routing without violations and a GDS, and the first whole
sign-off run was made on it.

Stage times: synthesis 1:39, global placement 3:30, resizing and detailed placement 3:05, clock tree
2:00, global route 17:30, detailed route 30:19, final report 3:21.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13096.     (pass 0)
   [INFO DRT-0199]   Number of violations = 1706.      (pass 2)
   [INFO DRT-0199]   Number of violations = 0.         (pass 4, and again after antenna repair)

Sign-off
--------

``signoff run signoff/vostok_dcv.toml -D work=build/r06`` passed lock, design, size, structure, bench,
equiv, antenna, crossings (all nine entries), placement, parasitics, corners, coverage, grid, clocks,
constrained, sdc, exceptions, power, routing, macros, gatesim (24 items), lvs, ir, rtl and mutants. It
failed on timing:

.. code-block:: text

   FAIL  electrical   6 of 19 items passed
           fail slew/func/slow_1p08V_125C: 127 pins over; worst u_frame_store/_7857_/A1 5.585 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 98 pins over; worst u_fs_ram_0/rdata[41]$_DFF_P_/Q 453.4 fF (at most 300)
   FAIL  slack        35 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.9148 ns (at least 0), u_fs_ram_0/rdata[33]$_DFF_P_/Q to
                u_frame_store/ram_wdata[47]$_DFFE_PN0P_/D; 52 of 15915 endpoints miss, by 18.53 ns in all
           fail hold/func/fast_1p32V_m40C: -0.045844 ns (at least 0); 15 of 15862 endpoints miss

The own clock tree report on the routed stage, with extracted parasitics:

.. code-block:: text

   FAIL clk_core   5686 registers  skew 0.654 ns (limit 0.60)  insertion 2.830 ns (limit 2.70)

Cause
-----

Every failing path and pin is in the frame store. A net from ``_7348_`` above the lower SRAM pair to
``_7350_`` in the pair's channel, 276 um away, is routed 540 um west on Metal5 round ``u_fs_ram_1``, down
Metal4 and back east: about 1.3 mm and 0.36 pF. With Metal4 blocked over the SRAMs and signals held to
Metal5, no layer is left that crosses a memory upright, and the placer, which does not see the
blockage, puts the frame store's logic on both sides of the SRAMs. The core clock's leaves into the
frame store take the same detours, which costs its skew and insertion delay.

The own checks run on this netlist: the scan shift passed all eight chains, current density is at
most 23.6% of the limit, and the four-state run showed ``scan_out[0]``, ``[1]``, ``[2]`` and ``[7]``
unknown after reset, because their chains ended on flip-flops without a reset. The crossing reset
check found the transmit framer's ``full_q``.

Fix
---

TopMetal1, the one upright layer over a memory, is opened to signals and clocks again, with its tracks
3.78 um apart (run r05's spacing errors came from the platform's 2.28 um pitch). Chains now end only on
a flip-flop that a reset clears.
