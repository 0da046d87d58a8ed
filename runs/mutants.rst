Mutants
=======

``signoff run signoff/vostok_dcv.toml --only mutants`` on the first passing testbench (commit cc5d600)
caught enough mutants to pass, with seven survivors in the default draw. Each survivor was given a
better test in the testbench (commit 3b6409d). The check then read 28 of 30 mutants caught over all
modules and 17 of 20 in control logic, against bars of 26 and 14.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 101
     - ``!trailer_q`` stuck at 1 in the transmit framer's load of its output register
     - Caught. ``tx_stalls`` has a second host that holds ``lnk_tx_ready`` low in 75% of cycles, so
       each next header waits right behind a trailer.
   * - 104
     - Bit 12 of the gate sequencer's extraction spacing stuck at 0
     - Caught. ``config`` checks ``gate_extract`` cycle by cycle at two extractions per bin and bins
       of 8,192 to 16,383 gate cycles.
   * - 100
     - ``close_frame && close_handoff`` inverted as the condition that latches the incomplete flag
     - Survives. The overflow core stops now require header bit 27 on the stopped frame and on no
       other, in all four pair headers, and about 70 random core stops gave the same flags with and
       without the mutant. No case that tells them apart was found.
   * - 107
     - ``start_done`` stuck at 1 in the core's capture of the configuration
     - Survives. ``busy`` changes every setting between two runs while the core clock is held. The
       settings are frozen from the run command until the run ends, so the core's copy cannot differ
       from the held bus in legal use.
   * - 29
     - The frame store's state register loses its reset
     - Survives. Core resets at 38 points across beats and gap fills, each followed by a checked run,
       all passed. The minimum core reset (80 ns, about nine core cycles) outlasts a beat, so the
       state returns to idle by itself.
   * - 22
     - The acquisition clock inverted at its clock gate
     - Survives. The ingest inputs settle within their 5.0 ns budget, before the falling edge at
       6.25 ns, so both edges capture the same words in a simulation without delays. Static timing
       sees the difference.
   * - 99
     - ``test_mode`` inverted in the assertion output of a reset synchronizer, which removes the link
       parser's tear guard in functional mode
     - Survives. The guard acts only when the link reset falls in the setup window of the edge that
       accepts a packet's last word, which a simulation without delays does not reach.

Weakness left in the testbench: the model treats extractions around a core stop as zero for 2,000 ns
after the restart. A core stop long enough to make the core pass hundreds of bins after the restart
(80 us and more, early in a frame) outlasts that window, and a probe run then disagreed with the
design in one bin, because the model added extractions that the design had counted as dropped. The
stops in ``overflow`` are 10 and 20 us, which stay inside the window.

Release 1.1 mends
-----------------

The RTL mends of the run tag, the held reset and stop status, the status arbitration and the root gate
enables drew new mutants. On commit 79604d9 with the first bench cases for them the check caught every
mutant but two in control logic, the old survivor of the incomplete flag (now numbered 99) and 102
below, which then got a test. On the head (``signoff run --only lock,design,bench,coverage,mutants``,
commit e544fd1) the check caught 29 of 30 mutants over all modules and 19 of 20 in control logic
(96.7% and 95%, against bars of 85% and 70%), coverage read 99.0% of lines and 95.2% of branches, and
the survivors are these two:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 102
     - ``wr_cancel_n`` stuck at 1 at the extraction FIFO's write from its second stage
     - Caught. ``acq_stop`` resets the acquisition domain while a beat with drop count 4,095 waits in
       the second write stage behind an acquisition stop inside a link stop. The beat must be
       cancelled, so ``extractions_dropped`` must not move.
   * - 26
     - ``ack_acq`` stuck at 0 in the link run control's test of an acquisition side that has left the
       run
     - Survives, and no test can catch it. The test takes two low samples of the acknowledge, the
       current one and the one before. The acquisition side never rejoins a run in progress, so the
       acknowledge stays low once it has fallen, and the earlier sample alone gives the same result.
   * - 99
     - ``close_frame && close_handoff`` inverted as the condition that latches the incomplete flag
     - Survives, as mutant 100 above.

The count of ``RUN_END`` events and the acquisition acknowledge that waits for the write stages
(commit 9dc2df4) changed the draw. The check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic (96.7% and 95%), coverage read 99.0% of lines and 95.2% of branches, and the bench's
twelve runs took 42 s under load. The survivors are mutant 26 above and the incomplete flag's
condition, numbered 100 again in this draw.

Frame count
-----------

A core that counts a frame when its third pair's spectrum leaves, with ``pair_count`` compared with 2
in place of 3 where ``core_ctrl`` counts finished frames, passes every run of the testbench, because
the runs read ``frames_completed`` only as deltas at points where every frame had been sent whole. The
testbench is locked, and the sign-off command's design check refuses a bench that binds anything, so
the test that was missing is a check of the project's own, ``tb/frame_count_check.sv``. ``make
frame-count``, which CI runs, builds the testbench with the check bound in and runs all twelve runs.
The check takes the transmit words as the host takes them and fails any status packet that counts
more frames than have had their fourth pair's spectrum sent whole since power-on. All twelve runs pass
on the design. With the change applied (``make frame-count-planted``, the case in
``tests/cases/frame_count_third_pair.sed``), ``config`` fails at 369 us, when its steady status
polling reads the count during a frame's fourth pair, and ``stops`` and ``resets`` fail as well. The
sign-off command's mutant check does not see this check, so its figures stay those of the testbench
alone.
