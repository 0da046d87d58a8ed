r16: second closing run, with the electrical ECO session
========================================================

``make signoff THREADS=8 RECORD=--record`` in a fresh clone of commit 25cbeb2 with an empty
``build/``. Commits 7b79741 and 743b5b3, which change only ``flow/eco.tcl`` and
``flow/eco_electrical.tcl``, were pulled into the clone before its ECO began; the run was stopped at
the start of the ECO for the second and resumed with ``make signoff``, which found the base flow up to
date and ran the ECO recipe again. Every file that the run read is therefore that of commit 743b5b3.
The base flow matched r14's, as it must with the thread count pinned.

.. code-block:: text

   Electrical: 16 buffers inserted
   ECO: 3261 nets changed or on off-grid pins, 3117 of them unrouted
   [INFO DRT-0199]   Number of violations = 0.
   signoff run signoff/vostok_dcv.toml -j 8 -D work=build/orfs --only parasitics --out build/orfs/signoff_views
   FAIL  parasitics   0 of 3 items passed, 82 s
           fail slow_1p08V_125C: 16 of 59981 loaded nets have no or partial parasitics (unrouted or open?): eco_electrical_net_0, ...
   make: *** [Makefile:120: views] Error 1

The run stopped in ``make views``, before the whole sign-off run, because the 16 nets between each
driver and its electrical buffer had no wire. Starting the buffers 30 um from their drivers (commit
743b5b3) had mended this on r14's database in run r15, where only the buffers were moved inside the
incremental window. Here the electrical session placed and legalized them before the functional
session began, so the incremental global route never saw them change, and legalization had pulled
five of them back to within 8 um of their drivers.

On a copy of r16's routed database, moving every electrical buffer by its width after
``global_route -start_incremental`` and legalizing routed 14 of the 16 nets; moving them there and
back routed none:

.. code-block:: text

   FIX RESULT: 16 of 16 input nets without wire        (moved and moved back)
   FIX RESULT: 2 of 16 input nets without wire         (moved by the cell's width)

The move by the width is in ``flow/eco.tcl`` (commit 5847d41) but does not yet route every net. The
run also showed a second fault of the electrical session: one of the 16 nets it buffered is a clock
leaf (``clkbuf_leaf_2_gclk_core``), which an ECO buffer must not touch. Both go into the next
version: skip clock nets, and insert the buffers inside the functional session after
``global_route -start_incremental``, as the repair commands do, so that every new net is routed.

On a copy of r16's routed database, replacing the 16 nets by new nets on the same pins after
``global_route -start_incremental`` routed all 16 (``FIX RESULT: 0 of 16 input nets without wire``).
``flow/eco.tcl`` now makes every net of the earlier sessions again in that way, and
``flow/eco_electrical.tcl`` leaves clock nets alone. Both were then run on a copy of r16's ECO start
(the electrical session found the clock net and skipped it, 15 buffers, and the functional session
made 43 nets again and reached detailed routing with ``worst slack max 0.06`` and ``min 0.03``), but
that trial was still routing when this record was written, and no sign-off check has judged it.

Not run on this database: the views, the whole sign-off run and the own checks. Run r14 stays the
closing run.
