r20: register clock gating
==========================

Release 1.0 spends 32.9 mW in its 7,697 flip-flops, almost all of it at their clock pins, and 42.7 mW in
the clock network, on a workload in which most registers hold. This record covers the first power step of
release 1.1 on the RTL: the load-enable duty of every register bank on the workload run, a clock gate in
front of each bank that pays for one, and the function, regression and synthesis checks of the gated RTL
(commits 5eca75f to the commit of this record). The flow beyond synthesis was not run.

Activity before gating
----------------------

``scripts/register_activity.py`` (``make register-activity``) lists every register of the elaborated RTL
with Yosys, takes its load enable where synthesis names it and a written enable where it does not, and
counts, on the locked testbench's ``workload`` run built with Verilator, the domain cycles in which each
enable is high. A register without an enable is counted by the cycles in which its value changes. The
script also checks every enable against its register, and fails when a value changes with its enable low
(the planted case ``tests/cases/register_activity_wrong_enable.txt`` gives ``cfg_pattern`` the run start as
its enable, and ``make register-activity-planted`` sees the script fail on it). The energy of one clock
edge at one flip-flop is taken as 32.9 mW over the sum of flip-flops times domain frequency, 41.1 fJ.

.. code-block:: text

   [  32.4 s] clk_acq: 570049 cycles
   [  32.4 s] clk_core: 837323 cycles
   [  32.4 s] clk_gate: 285024 cycles
   [  32.4 s] clk_link: 356281 cycles
   329 banks, 7725 flip-flops; clock-pin energy 41.1 fJ an edge from 32.9 mW
   REGISTER ACTIVITY PASS: workload, every enable agrees with its register's changes

The banks with the most flip-flop clock power held, on the RTL of commit 2c01a54:

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12 12

   * - Bank
     - Domain
     - Flip-flops
     - Duty
     - Held, uW
     - Gated
   * - ``u_tx_fifo.storage``
     - core
     - 560
     - 0.03%
     - 2,704
     - yes, per entry
   * - lane ``shadow_a`` (16 lanes)
     - core
     - 512
     - 3.84%
     - 2,378
     - yes, per lane
   * - lane ``shadow_b`` (16 lanes)
     - core
     - 512
     - 3.84%
     - 2,378
     - yes, same gates
   * - ``u_ext_fifo.storage``
     - acq
     - 560
     - 0.03%
     - 1,841
     - yes, per entry
   * - ``u_frame_store.ram_wdata``
     - core
     - 256
     - 0.08%
     - 1,236
     - yes, per memory pair
   * - ``u_core_ctrl.cfg_pattern``
     - core
     - 252
     - 0.00%
     - 1,217
     - yes
   * - ``u_core_ctrl.cfg_weight``
     - core
     - 128
     - 0.00%
     - 618
     - yes, with the other settings
   * - ``u_frame_store.beat_data``
     - core
     - 128
     - 0.08%
     - 618
     - yes, with ``beat_drops``
   * - ``u_deconvolver.u_queue.word``
     - core
     - 128
     - 0.12%
     - 618
     - yes, per entry
   * - ``u_link.u_config.pattern_q``
     - link
     - 252
     - 0.07%
     - 518
     - yes
   * - ``u_deconvolver.u_ring.ring``
     - core
     - 252
     - 57.8%
     - 514
     - no, loads most cycles
   * - ``u_ingest_packer.words``
     - acq
     - 96
     - 0.12%
     - 315
     - no, takes the ingest port
   * - ``u_frame_store.y_data``
     - core
     - 64
     - 1.93%
     - 303
     - yes
   * - ``u_link.u_config.weight_q``
     - link
     - 128
     - 0.00%
     - 263
     - yes, with ``shift_q``
   * - ``u_core_ctrl.cfg_shift``
     - core
     - 40
     - 0.00%
     - 193
     - yes, with the settings
   * - ``u_core_ctrl.event_count`` (5 counters)
     - core
     - 40
     - 0.00% (changes)
     - 193
     - no, 8 flip-flops an enable
   * - ``u_frame_store.ram_addr``
     - core
     - 36
     - 0.57%
     - 173
     - no, 9 flip-flops an enable
   * - ``u_core_ctrl.event_word``
     - core
     - 32
     - 0.01%
     - 155
     - yes
   * - ``u_deconvolver.u_update.correlation_b_q``
     - core
     - 32
     - 1.93%
     - 152
     - yes
   * - ``u_core_ctrl.cfg_ceiling``
     - core
     - 31
     - 0.00%
     - 150
     - yes, with the settings
   * - ``u_core_ctrl.drop_total``
     - core
     - 28
     - 0.00%
     - 135
     - yes, with ``drop_pending``
   * - ``u_link.u_config.sequence_q``
     - link
     - 63
     - 0.00%
     - 130
     - yes
   * - ``u_link.u_rx_parser.payload_q``
     - link
     - 63
     - 0.00%
     - 130
     - no, takes the receive port

Further down, each under 100 uW: the update unit's weights and shifts (42, gated), the link ceiling (31,
gated), timing (24, gated) and commit stage (31, gated), the link event counters (4 x 31, enabled from
the transmit FIFO's read data, which is written on the core clock, so not gated), the framer's output
register (a port register, not gated), and many control registers of 1 to 16 flip-flops. The correlator
accumulators, the broadcast registers, the update and residual pipelines and the SRAM read registers have
no load enable and change almost every cycle they work. The gate domain's largest bank has 16
flip-flops.

Gates
-----

58 gates, each a ``clock_gate`` wrapper (``sg13g2_slgcp_1``) below its domain's root gate with
``test_mode`` as its test enable, hold 3,894 flip-flops of the synthesized netlist. The specification's
clocking section (section Register clock gates) lists each bank with its enable. The enable arrivals
below are from OpenSTA on the synthesized netlist at the slow corner, with ideal clocks, no wires and
the reset replicas left out, so they show the logic depth only.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 42

   * - Gates
     - Count
     - Flip-flops
     - Enable arrival, worst start
   * - ``u_deconvolver.u_array.group[g].lane[k].used.u_lane.u_cg_shadow``
     - 16
     - 1,024
     - 4.05 ns, ``u_residual.draining_q``
   * - ``u_frame_store.g_ram[k].u_cg_wdata``
     - 4
     - 256
     - 3.69 ns, ``u_core_ctrl.cfg_extractions``
   * - ``u_core_ctrl.u_cg_pattern``, ``u_cg_settings``
     - 2
     - 459
     - 2.54 ns, ``u_frame_store.state``
   * - ``u_core_ctrl.u_cg_event``, ``u_cg_drop``
     - 2
     - 60
     - 2.50 ns, ``u_core_ctrl.event_count``
   * - ``u_deconvolver.u_update.u_cg_correlation``, ``u_cg_weights``
     - 2
     - 74
     - 2.40 ns, ``u_update.valid_q``
   * - ``u_frame_store.u_cg_beat``, ``u_cg_y_data``
     - 2
     - 204
     - 1.93 ns, ``u_core_ctrl.flush``
   * - ``u_tx_fifo.g_entry[k].u_cg_entry``
     - 16
     - 560
     - 1.63 ns, ``u_rst_core.assert_sync_n``
   * - ``u_deconvolver.u_queue.g_entry[k].u_cg_entry``
     - 4
     - 128
     - 1.51 ns, ``u_update.valid_q``
   * - ``u_ext_fifo.g_entry[k].u_cg_entry``
     - 4
     - 560
     - 1.34 ns, ``u_rst_acq.assert_sync_n``
   * - ``u_link.u_config.u_cg_pattern``, ``u_cg_sequence``, ``u_cg_timing``,
       ``u_cg_weight``, ``u_cg_ceiling``
     - 5
     - 538
     - 2.44 ns, ``u_config.state_q``
   * - ``u_link.u_rx_parser.u_cg_commit``
     - 1
     - 31
     - 0.26 ns, ``u_rx_parser.complete_q``

Every gate's enable is the load enable that its bank's ``always_ff`` keeps. No gate is in front of a
synchronizer, a stop or reset controller, or a crossing's push, pop or write-data stage, and no gated bank
has a synchronous or edge-taken reset. ``event_word`` loads the restart event in the first cycle after a
core reset, and its enable is high from the reset on, so its gate passes that edge. The gates of banks
with an asynchronous clear also open while the clear is asserted. The first gated RTL left that term out, and the
``workload`` run then failed at power-up:

.. code-block:: text

   1.480 us  ERROR power-on status: status word 10 is 0x00000000, expected 0x00000190
   1.480 us  ERROR power-on status: status word 11 is 0x00000000, expected 0x7fffffff
   BENCH FAIL workload: power-on status: status word 10 is 0x00000000, expected 0x00000190

The bench holds ``rst_por_n`` low from time zero. A power-on reset replica that starts at 0 in simulation
never falls, so the clear of the link settings was applied only at a clock edge, and their gates passed
none. With ``| !rst_n`` in each such enable the run passes, and after reset the term is
0.

A first version also gated the registers that take the ingest and link receive ports (``words``,
``opcode_q``, ``operand_q`` and ``payload_q``, 189 flip-flops, about 0.5 mW held). It passed the same
checks, but those gates took their enables from the ports and put a gate into the clock of port
registers, whose budgets count from the mean clock arrival at the registers, so they were taken out
again.

Checks
------

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  bench        18 of 18 items passed, 100 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 464 s
   SIGNOFF PARTIAL vostok_dcv (not signed off): 4 passed; not applicable: lock

(``signoff run signoff/vostok_dcv.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/gating``; ``lock`` was not applicable in that checkout.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r19)
     - Gated RTL
   * - Bench runs
     - 12 of 12
     - 12 of 12, ``frame_cycles`` 242,140 as before
   * - Lines covered
     - 99.0%
     - 99.0% (1,106 of 1,117)
   * - Branches covered
     - 98.9%
     - 95.1% (449 of 472)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20 (2 set aside)
   * - Bench simulation time, 12 runs
     - 30.6 s
     - 50.4 s run right after it on the same machine, 43 s in the sign-off run
   * - Stop regression, 50 seeds
     - 50 passed, latencies 4 and 4
     - 50 passed, latencies 4 and 4

18 of the 23 branches not covered are the ``else`` of a gated bank's ``if (enable)``: with the gate
closed the bank takes no edge, so that arm runs only with the gate open in test mode, which no bench run
drives. The survivors are 30 (the frame store's state register without its reset) and 100 (the incomplete
flag's condition inverted), the two survivors of the mutant record that no test has told apart. Mutant
108 (``start_done`` stuck at 1 in the settings capture) was set aside, because with the gate in front it
shows only with ``test_mode`` high.

The gated clocks slow the Verilator bench by about 60%, past the 40 s that the sign-off command asks of
all runs together. A profile puts most of the time in Verilator's evaluation of the clock triggers, into
which the logic of every gate enable is drawn. The same RTL with the register gates replaced by wires ran
the ``workload`` run in the baseline's time, and fewer gates with the same enables (one gate for each
group of eight lanes, one for the four write data registers, one for both settings banks) gained little.

``make stops-regression SEEDS=50 THREADS=4``:

.. code-block:: text

   stops over 50 seeds (1 to 50): 50 passed, 0 failed
     core  stop latency 4 to 4 cycles, restart latency 4 to 4 cycles
     acq   stop latency 4 to 4 cycles, restart latency 4 to 4 cycles
     gate  stop latency 4 to 4 cycles, restart latency 4 to 4 cycles
     link  stop latency 4 to 4 cycles, restart latency 4 to 4 cycles
     acq to core: 48579 extraction beats, 12600 in frames checked bin by bin, 798 dropped and counted
     core to link: 101000 spectrum beats checked word by word, 264 frame events in status
     host port: 117162 words taken from lnk_tx_data, 1982 given on lnk_rx_data
   STOPS REGRESSION PASS: 50 seeds

No beat was lost or repeated, and every count equals run r12's, seed by seed, as a change that keeps
every cycle should.

Synthesis
---------

``make synth THREADS=4`` on the gated RTL, and on commit 2c01a54 into a second work folder, counted by
``scripts/count_cells.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 2c01a54
     - Gated RTL
   * - Logic cells
     - 44,390
     - 44,534 (58 gates among them)
   * - Flip-flops
     - 7,774
     - 7,774
   * - ``sg13g2_slgcp_1``
     - 4
     - 62
   * - Flip-flops behind a register gate
     - 0
     - 3,894

Every one of the 58 gates is in the netlist with its flip-flops behind it and ``test_mode`` on its test
enable, and each sits below its domain's root gate. The enable multiplexers stay, because every bank
keeps its ``if (enable)``. On the synthesized netlists, ``scripts/check_crossing_resets.py`` passed before
and after with 1,909 crossing flip-flops, and ``scripts/four_state_sim.py`` found no control output
unknown after reset.

Estimate
--------

The gated banks hold 16.2 mW of flip-flop clock-pin power on the workload by the figures above, against
the gates' own clock pins of about 0.5 mW, and the leaf buffers below each gate stop with their
flip-flops. This is an estimate from the release's flip-flop power and the measured duties. The power
check of a routed run gives the figure.

What was not checked
--------------------

* Placement, the clock trees, routing and every timing and power figure. The enables were timed only on
  the synthesized netlist with ideal clocks. A gate sits above its flip-flops in the tree, so its enable
  loses that part of the tree, and the lane shadow gates (4.05 ns before wires) have the least margin.
* The skew and insertion delay of gated flip-flops against ungated ones in each domain. The core domain
  measured 2.622 ns of its 2.7 ns insertion delay in r19.
* The scan shift simulation, which needs the stitched chains, and the sign-off ``crossings`` check, which
  needs the final netlist. The qualified crossing now names the FIFO words ``u_ext_fifo.g_entry*.word``
  and ``u_tx_fifo.g_entry*.word``, because the storage registers moved into the per-entry blocks.
* ``gatesim``, which was not run.
