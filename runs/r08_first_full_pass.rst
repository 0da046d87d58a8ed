r08: first full pass
====================

The clock tree database of r07 (commit 7678a9e, scan chains ending on reset flip-flops), routed
globally with every TopMetal1 track kept (commit b8305ec), then detailed routing, the final report and
the GDS on 8 threads, and the first version of the timing ECO (``flow/eco.tcl``, repair on the routed
database) on 4 threads. The whole sign-off run of this pass is on the ECO's database:
``signoff run signoff/vostok_dcv.toml -D work=build/r08 -j 8 --out build/signoff/r08eco``.

Route
-----

.. code-block:: text

   TopMetal1       116960          7899            6.75%          (global route)
   [INFO GRT-0018] Total wirelength: 4082299 um
   [INFO DRT-0199]   Number of violations = 13025.                (pass 0)
   [INFO DRT-0199]   Number of violations = 0.                    (pass 6, and after antenna repair)
   Total wire length = 3002771 um.
   Total number of vias = 394530.

Global route took 5:47 and detailed route 13:20. The flow's final report read ``wns max -0.05``.

ECO
---

The first ECO version read the flow's extracted parasitics, repaired design rules, setup and hold,
unrouted the 3,086 nets that changed or sit on off-grid SRAM and port pins, and routed them again (0
violations, one antenna repaired and routed once more). The flow's report then read ``wns max 0.00``
and a worst slack of +0.17 ns. Two faults of the first version were found on the way and fixed in the
script: extracting parasitics in the ECO session dropped the router's patches, so that detailed routing
found 126,000 minimum-area errors, and the router could not read back its own diagonal access to
off-grid pins (DRT-1010).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   8 of 19 items passed
           fail slew/func/slow_1p08V_125C: 19 pins over; worst u_frame_store/_4090_/A 3.204 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_fs_ram_2/u_macro/A_DOUT[40] 148.9 fF (at most 64)
           fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   FAIL  slack        37 of 39 items passed
           fail hold/shift/typ_1p20V_25C: -0.009595 ns (at least 0), scan_in[0] to u_fs_ram_0/rdata[9]$_DFF_P_/SCD
           fail hold/shift/fast_1p32V_m40C: -0.033622 ns (at least 0), scan_in[0] to u_fs_ram_0/rdata[9]$_DFF_P_/SCD

Setup and hold in the functional mode are met at every corner. The other 27 checks passed, record
aside, which had no row to compare with yet:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5626 s
   PASS  lvs          11 of 11 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  ir           2 of 2 items passed, 687 s
   figures: ... cell_area_um2=1.0291e+06 wire_length_um=3.0014e+06 power_mw=79.29 period_ns=8.51
            setup_slack_ns=0.092224 hold_slack_ns=-0.033622 ...
   SIGNOFF FAIL vostok_dcv (not signed off): 27 passed; failed: slack, electrical, record

The own checks on this database (each own-check target with ``WORK=build/r08``, and
``IR_DIR=build/signoff/r08eco/ir`` for the current density):

.. code-block:: text

   PASS clk_core   5686 registers  skew 0.405 ns (limit 0.60)  insertion 2.569 ns (limit 2.70)
   scan_shift: 8 passed, 0 failed
   FOUR-STATE PASS: no control output unknown from 232.001 to 10232.001 ns
   CROSSING RESETS FAIL: 1 violation in 4 domain resets, 1909 crossing flip-flops checked
   CURRENT DENSITY PASS: 693,950 wire segments and 50,255 cut arrays checked   (worst 25.09%, Metal1)

Every planted case of the own checks failed its check, as it must.

Cause and next step
-------------------

``repair_design`` in the ECO judges estimated wires, not the extracted ones, so it saw neither the
SRAM outputs' long nets nor the frame store's 3.2 ns slews. The flow buffers no port that is
unconnected or under case analysis at the floorplan, so ``scan_in``, ``scan_en`` and ``test_mode``
drive logic straight from the pin, and the shift-mode hold miss is the unbuffered ``scan_in[0]``. A second
version of the ECO that buffers each extracted net over its limit beside its driver, and every data
input port at its pin, ahead of the repair was tried in run r09.
