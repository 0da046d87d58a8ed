r09: ECO with driver and port buffers (not kept)
================================================

The second version of ``flow/eco.tcl`` on r08's routed database, on 4 threads. Ahead of the repair it
buffered the 19 extracted nets over their slew or capacitance limit with a ``sg13g2_buf_8`` beside the
driver, and 42 data input ports with a ``sg13g2_buf_4`` at the pin.

.. code-block:: text

   ECO: buffered 19 of 19 nets over their slew or capacitance limit
   ECO: buffered 42 input ports
   ECO: 3246 nets changed or on off-grid pins, 3101 of them unrouted
   [INFO DRT-0199]   Number of violations = 0.          (first detailed route)
   [INFO ANT-0002] Found 5 net violations.
   [INFO DRT-0199]   Number of violations = 3.          (after antenna repair, pass 60)

``signoff run ... -D work=build/r09 --only slack,electrical,routing``:

.. code-block:: text

   electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst u_est_ram_0/u_macro/B_ADDR[6] 0.6484 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_est_ram_1/u_macro/B_DOUT[15] 67.94 fF (at most 64)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3], scan_out[6]
   slack        35 of 39 items passed
        fail hold/func/slow_1p08V_125C: -0.026824 ns, u_deconvolver/u_residual/write_b[10]$_DFF_P_/Q to u_res_ram_1/u_macro/B_DIN[10]
   FAIL  routing      4 of 6 items passed
        fail shorts: 2 shorts: VSS to u_fs_ram_1/net20697 on Metal5 at 2175.390 387.400 um, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 ECO
     - r09 ECO
   * - slew pins over (slow)
     - 19, worst 3.204 ns
     - 5, worst 0.648 ns
   * - capacitance pins over (slow)
     - 14, worst 148.9 fF
     - 2, worst 67.9 fF
   * - unbuffered ports
     - 11 inputs
     - 3 outputs
   * - worst hold
     - -0.034 ns (shift, fast)
     - -0.027 ns (func, slow)
   * - setup (func, slow)
     - met
     - +0.083 ns
   * - router violations
     - 0
     - 3 shorts

The buffers mended most of the electrical misses, but the rerouted SRAM output net of ``u_fs_ram_1``
shorts to the macro grid's Metal5 straps, which the antenna repair's second detailed route did not
clear in 60 passes, and hold repair ran before the new buffers' wires were known. Because its layout is
not clean, the second version was not kept: the flow's ECO is the first version, which made r08. The
next attempt buffers the SRAM outputs at placement, where their loads are placed, rather than on the
routed database, and puts the output ports' buffers in as well.
