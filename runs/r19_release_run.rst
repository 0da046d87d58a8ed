r19: release 1.0
================

``make signoff THREADS=8 RELEASE=--release`` in a fresh clone of commit 62af31c with an empty
``build/``, after the views, the integration notes and the stop regression had landed. The commit is
r18's with the sorted Liberty timing groups and the views that the sorting script wrote. Under
``--release`` nothing may be open and the figures must match ``runs/signoff.csv``, which at this commit
still held r14's record. The run took 98 minutes.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  lvs          11 of 11 items passed, 686 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=1.0293e+06 wire_length_um=3.0463e+06 power_mw=79.448 period_ns=8.51
            setup_slack_ns=0.17921 hold_slack_ns=0.031183 ...
   SIGNOFF PASS vostok_dcv: 31 passed; not applicable: frozen, levels, faults
   real    97m41.573s

The base flow and the ECO gave the same ``6_final.odb`` as run r18, byte for byte
(``c568325687fd55526fc2c6165737882d``), so r18's record, now in ``runs/signoff.csv``, holds this
database's figures too. The record check compared the figures with r14's record and passed 20 of 20.

The release bars leave two things to the closing run. Under ``--release`` the DRC check ran 590 of the
deck's rules and noted that the kit's extra rules are not run on a release of over 10,000 cells;
run r18 ran all 862 on a GDS streamed from the same database, clean. Neither run checked density, and
both took the SRAMs as black boxes, as the sign-off command notes. The command also notes that one of
25,568 compare points of the RTL check rests on 20,000 random cycles rather than a proof
(``u_deconvolver.u_update.product_high_q[31]``).

Own checks
----------

.. code-block:: text

   PASS utilization            51.97% over the L
   PASS clk_core   5686 registers  skew 0.445 ns (limit 0.60)  insertion 2.622 ns (limit 2.70)
   PASS clk_acq     980 registers  skew 0.177 ns (limit 0.60)  insertion 1.436 ns (limit 2.70)
   PASS clk_gate     80 registers  skew 0.056 ns (limit 0.60)  insertion 1.185 ns (limit 2.70)
   PASS clk_link    953 registers  skew 0.252 ns (limit 0.60)  insertion 1.688 ns (limit 2.70)
   scan_shift: 8 passed, 0 failed
   FOUR-STATE PASS: no control output unknown from 232.001 to 10232.001 ns
   CROSSING RESETS PASS: 4 domain resets, 1909 crossing flip-flops checked
   CURRENT DENSITY PASS: 694,843 wire segments and 50,255 cut arrays checked   (worst 25.66%)
   ORDER fast  rst_acq_n  raw reset to synchronizer   0.173  clears to write stage   0.023  margin   0.196  met

Every planted case failed its check. The layout picture in ``doc/images/layout.png`` is drawn from
this run's database.

Figures against the README's table
----------------------------------

The README's target table before this run came from run r14. Each figure below is this run's, with
r14's beside it, and the README now takes every figure from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (table before)
     - r19
     - Why it moved
   * - setup, func slow (``clk_core``)
     - +0.050 ns
     - +0.179 ns
     - the ECO buffers the 20 broadcast select nets and repairs to 0.1 ns (run r17)
   * - acquisition, gate, link setup
     - +0.453, +7.682, +7.125 ns
     - +0.452, +7.681, +7.125 ns
     - rounding of the same paths
   * - hold, worst of both modes
     - +0.032 ns
     - +0.031 ns
     - new hold buffers of the ECO
   * - slew and capacitance
     - 20 slew pins, 1 capacitance pin
     - none
     - the ECO's slew listing at the flow's margin (run r17)
   * - skew, core/acq/gate/link
     - 0.431 / 0.177 / 0.056 / 0.252 ns
     - 0.445 / 0.177 / 0.056 / 0.252 ns
     - the ECO buffers load the core clock leaves a little
   * - insertion delay, core/acq/gate/link
     - 2.608 / 1.436 / 1.185 / 1.688 ns
     - 2.622 / 1.436 / 1.185 / 1.688 ns
     - as above; 0.078 ns left in the core domain
   * - reset order margin
     - +0.196 ns
     - +0.196 ns
     - unchanged
   * - port skew
     - 0.158 ns
     - 0.158 ns
     - unchanged
   * - IR drop, worst rail
     - 0.122% VDD, 0.099% VSS (1.46 mV)
     - 0.138% VDD, 0.100% VSS (1.66 mV)
     - the 38 ECO buffers (``sg13g2_buf_8``) draw current where they stand
   * - DC current density, worst
     - 21.6%
     - 25.7%
     - a Metal1 cell pin next to the VDD drop's worst point
   * - placed cells, cell area
     - 60,443, 1.0284 mm2
     - 60,487, 1.0293 mm2
     - the ECO's buffers
   * - power at the typical corner
     - 79.4 mW (clock 44.1 mW)
     - 79.4 mW (clock 44.1 mW)
     - 79.437 to 79.448 mW
   * - logic cells, utilization, scan, coverage, mutants, frame time
     - 44,390, 51.97%, 7,699, 99.0/98.9%, 28/30 and 18/20, 242,140
     - the same
     - RTL and base flow unchanged
