r31: antenna diodes at the memories
===================================

A strict reading of the kit's antenna rules on the GDS of the head before this run found a net into
the frame store over the rule, which every check of the project and the sign-off command had passed::

   u_fs_ram_3/u_macro/A_ADDR[6] (net net20355): 241 on Metal5, against 200

The sign-off command's antenna check is OpenROAD's ``check_antennas``, which sees of an SRAM only what
its LEF states: each pin's share of the macro's gates and a partial metal area on Metal2. The metal
inside the macro already takes up to 41% of the limit. The kit's own antenna deck passes most such
nets too, because it counts a net as protected once any diffusion joins it on any layer, also where
only a higher metal than the one judged makes the join. This run adds a diode at every SRAM input and
beside every gate that an SRAM output drives (``flow/memory_diodes.tcl``, sourced by the hook before
global routing), and the own check ``make check-antennas-gds``, which runs a copy of the kit's deck
with diffusion counted only from the metal that joins it.

The layout ran in a new checkout with empty build folders, ``make cts THREADS=8`` and then ``make eco
THREADS=8``, with the flow of commit 26a038d. The commits after it change no flow step. The RTL is that
of run r30 (commit 9dc2df4), and every stage before global routing is as in r30.

Flow
----

.. code-block:: text

   4_1_cts     Elapsed time: 18:08.32
   5_1_grt     Memory diodes: 2356 at the inputs and 448 at the gates driven by the outputs of 8 memories
               max displacement 39.1 u, delta HPWL 1 %
               Total overflow 0; Found 168 antenna violations ... Inserted 93 diodes ... Found 0
               worst slack max 0.01 (global route estimate)
   5_2_route   Number of violations = 16285, 3186, 2353, 45, 1, 1, 0,
               (antenna rounds) 13 nets: 347, 27, 18, 0; 3 nets: 69, 11, 7, 0; 1 net: 6, 3, 3, 0
               Elapsed time: 43:48.73

Legalizing the 2,804 diodes moved no cell more than 39.1 um, and global routing ended without
overflow. Detailed routing needed three antenna rounds where r30 needed one, and took 44 minutes
against r30's 25.

ECO and its check round
-----------------------

.. code-block:: text

   shift hold       -0.20 -> +0.03 ns
   electrical       888 pins over a slew or capacitance limit, 17 buffers inserted
   functional       setup -0.02 -> +0.17 ns, hold -0.19 -> +0.03 ns (the ECO's own estimate)
   eco.tcl          3770 nets changed or on off-grid pins, 3386 of them unrouted
                    Number of violations = 7450, 3357, 3319, 61, 2, 2, 0; antenna rounds 10 nets, 0
   check round      ECO check: setup -0.598 ns, hold 0.029 ns, 1 slew, 0 capacitance and 4 fanout violations
                    1 driver upsized, 7 fanout buffers in 4 nets, 5 cells resized for setup, 3 hold buffers
                    ECO check: setup 0.061 ns, hold 0.032 ns, 0 slew, 0 capacitance and 0 fanout violations
                    3038 nets changed or on off-grid pins, 2964 of them unrouted
                    Number of violations = 4295, 1854, 1797, 45, 0; antenna round 3 nets, 0

In the sign-off command's extraction of the ECO's result, the worst path missed setup by 0.598 ns
where the ECO's estimate had +0.17 ns. It runs from the frame store's ``remaining`` count through a
chain of fanout buffers (``place17268``, ``sg13g2_buf_2``, 0.265 pF, 0.846 ns slew) to the write data
register ``g_ram[3].wdata[12]`` of ``u_fs_ram_3``, whose last gate drives 0.130 pF. The check round's
sizing took it to +0.061 ns in the same extraction.

Antennas on the GDS
-------------------

``make check-antennas-gds`` on the flow's GDS before the ECO and on the ECO's final GDS, 6 threads:

.. code-block:: text

   base/6_final.gds   KLayout finished in 1083 s; 0 markers on 0 gates and rules
   eco/6_final.gds    KLayout finished in 1040 s; 0 markers on 0 gates and rules
   base, every diode taken out (2,944 instances of sg13g2_antennanp, a probe, not kept)
                      450 markers on 144 gates and rules, 386 over the bar
                      OVER Ant.b_Metal5: 1262.6, gate at 2051.64 840.18 um

The probe shows that the check reads the memories' gates on the whole block: without the diodes, 144
gates are over the rule, most of them on Metal5, the layer of the reported fault. It took out the
router's own 140 diodes as well, so it does not tell the memory diodes' share apart. The GDS of r30
itself was not at hand, so the fault at ``u_fs_ram_3`` ``A_ADDR[6]`` was not read again by this
check. The planted cases (``make check-antennas-gds-planted``) give a ratio of 573.6 on a 400 um
Metal2 wire at that pin of a lone frame store SRAM, and no marker with a diode on the wire.

Sign-off
--------

``signoff run signoff/vostok_dcv.toml -j 8 --record`` on the ECO database, after ``make views
VIEWS_FROM=`` and ``make views-commit``, took 2 h 0 min, DRC 1 h 53 min of it:

.. code-block:: text

   SIGNOFF PASS vostok_dcv: 30 passed; not applicable: frozen, levels, faults, record
   setup_slack_func_slow_1p08V_125C_ns 0.018847     hold_slack_ns 0.032244
   setup_slack_shift_slow_1p08V_125C_ns 0.773774    port_skew_ns 0.1766
   power_mw 35.686   clock 16.668   sequential 16.579   combinational 1.351   macro 1.088
   ir_drop_pct 0.0731 (0.877 mV)   drc_violations 0   router_violations 0   logic_cells 44392
   cell_area_um2 1018910.8   mutants 96.7% and 95.0% in control   lines 99.04%   branches 95.23%

Every own check passed (``make own-checks``, its targets run one by one beside the sign-off run, and
the current density after it): clock tree skew 0.523 / 0.378 / 0.228 / 0.237 ns and insertion
2.604 / 1.979 / 1.362 / 1.955 ns (core, acquisition, gate, link), reset order +0.356 ns at the worst
(``rst_link_n``, fast), 7,739 flip-flops on 8 chains shifting, no control output unknown, 1,930
crossing flip-flops with no reset violation, current density at most 15.5% of the limit, the views
within their bars, utilization 52.10%, ``make frame-count`` on all twelve runs, and every planted case
caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - Setup, func, slow
     - +0.280 ns
     - +0.019 ns
   * - Hold, fast
     - +0.011 ns
     - +0.032 ns
   * - Power, workload
     - 35.677 mW
     - 35.686 mW
   * - Cell area
     - 1.004 mm2
     - 1.019 mm2
   * - Detailed routing, flow
     - 25 min, one antenna round
     - 44 min, three antenna rounds
   * - Antenna markers on the GDS, strict check
     - not read by the project; 241 on Metal5 reported at ``u_fs_ram_3`` ``A_ADDR[6]``
     - none

Setup lost 261 ps against r30. In the sign-off extraction, the ECO's estimate missed the frame store
write data path by 0.77 ns, and the check round won it back by sizing, to a 19 ps margin. Why that path
grew against r30 was not traced in this run.
