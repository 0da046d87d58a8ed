r15: electrical ECO session, trial on r14's database
====================================================

The third attempt at the electrical misses, after the routed-database buffers of run r09 and the
placement and margin changes of runs r13 and r14. A session between the ECO's shift and functional
sessions (``flow/eco_electrical.tcl``) reads the sign-off command's extraction, lists every pin over a
slew or capacitance limit, and puts a ``sg13g2_buf_8`` after the driver of each such net, which then
drives the long wire. The functional session repairs and routes the result. It ran on a copy of r14's
routed ECO database in ``build/eco2``, with the sign-off extraction of r14, and was judged by
``signoff run --only parasitics,slack,electrical,routing,antenna -D work=build/eco2``.

.. code-block:: text

   Electrical: 21 pins over a slew or capacitance limit
   Electrical: u_frame_store/_7421_ drives u_frame_store/_3544_ through eco_electrical_5
   ...
   Electrical: 13 buffers inserted

First version
-------------

The buffer took the loads onto a new net, and the driver kept the old net's name. The functional
session read the extraction of that name, which still described the whole long wire, so its timer saw
the old slow path, and its hold repair missed what the buffer had made faster:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.059398 ns (at least 0), u_deconvolver/u_residual/write_b[24]$_DFF_P_/Q to u_res_ram_1/u_macro/B_DIN[24]
   FAIL  routing      5 of 6 items passed
           fail opens: 13 of 60046 signal nets open: eco_electrical_net_0 ...

Second version
--------------

The buffer now takes over the old net, with its extracted wire, and the driver gets a new short net.
The functional session's timer then saw the faster path (``worst slack min -0.06`` before the repair)
and mended it with two hold buffers:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 13 of 59979 loaded nets have no or partial parasitics (unrouted or open?): eco_electrical_net_0, ...
   FAIL  routing      5 of 6 items passed
           fail opens: 13 of 60046 signal nets open: eco_electrical_net_0 (eco_electrical_0/A on Metal1 at 363.920 1630.862 um does not reach u_deconvolver/_193_/Y), ...
   figures: wire_length_um=3.0456e+06 period_ns=8.51 setup_slack_ns=0.004859 hold_slack_ns=0.030293

The short nets between each driver and its buffer, which sat side by side, were never routed. The
other 2,965 nets that the ECO unrouted were. Reconnecting the short nets' pins after
``global_route -start_incremental``, and moving the buffers by one site, left all 13 without a wire.
Moving the buffers 30 um away routed all 13 on the same database:

.. code-block:: text

   NUDGE RESULT: 13 of 13 input nets without wire       (buffers moved by 0.48 um)
   NUDGE RESULT: 0 of 13 input nets without wire        (buffers moved by 30 um)

A net inside one global routing cell gets no route guide from the incremental global route, so the
detailed router leaves it alone. The electrical session now starts each buffer 30 um from its driver
toward the loads (commit 743b5b3), and the closing run r16 uses that version.

Before and after, on r14's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - second version
   * - slew pins over the limit
     - 20 (worst 3.736 ns)
     - 0
   * - capacitance pins over the limit
     - 1 (318.7 fF)
     - 0
   * - setup, func slow
     - +0.050 ns
     - +0.005 ns
   * - hold, worst
     - +0.032 ns
     - +0.030 ns
   * - open nets
     - 0
     - 13, mended by the 30 um start

Not checked on this trial: DRC, LVS and the own checks.
