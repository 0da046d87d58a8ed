========================
Vostok-DCV design review
========================

The plan was reviewed twice, both times from the requirements and the plan
alone, the register clock gating of release 1.1 once more, from the
requirements, the clocking section of the specification and the changed RTL,
and the mends of the run control and root gates of release 1.1 once, from the
requirements and the specification. The first review of the plan worked
concrete cases through normal operation, limits, errors and mode changes, and recomputed the budgets. The
second review of the plan worked six further cases through the clock stops, the
resets and the host link. Every finding below held for the plan, and its fix,
where it has one, is now part of the Vostok-DCV specification. The bench runs
named in the last column are listed in the Vostok-DCV specification, section
Verification.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The cost goal counted 256 / LANES sweeps in a pass, but the correlator
       sweeps whole groups of lanes. At 48 lanes a pass takes 6 x 252 = 1,512
       cycles instead of 1,365, and the cost ratio came to 1.06 to 1.11,
       failing a locked goal at a lane count that the sizing rule can pick.
     - serious
     - The goal divides by 32 x (512 x sweeps + 256), with sweeps =
       ceil(252 / LANES) printed by the bench and ``LANES`` readable in
       status. The first iteration skips its re-modulation pass.
     - ``workload`` (``frame_cycles``, ``sweeps``) and the goals check
   * - R2
     - The spectrum was read out of the estimate memory after the last
       iteration at the link rate, about 1,184 core cycles for 504 words,
       while the next pair overwrote that memory within about 290 cycles.
       Channel B bins 0 to 31 carried the next pair's values, and a host
       stall of 1.5 us broke even an interleaved order.
     - serious
     - The last iteration's estimate streams into the transmit path as it is
       produced, and the deconvolver stalls while the transmit FIFO is full.
     - ``tx_stalls``
   * - R3
     - Configuration lived in the core domain, which is stopped between runs.
       With ``stop_req_core`` high, five configuration writes filled the
       link-to-core FIFO, ``lnk_rx_ready`` stayed low and the run command
       never arrived. Nothing told the clock controller when the core could
       stop.
     - serious
     - Configuration, run control and status live in the link domain. The
       settings are frozen at the run command and reach the core as a held
       bus. The output ``core_busy`` tells the controller when the core has
       work.
     - ``busy``
   * - R4
     - The update product ``w x c`` needs 41 bits on a strong frame
       (``w = 2^14``, ``c`` near 2^26.6), so 32-bit working values would give
       a model that disagrees with the RTL or wraps.
     - minor
     - The product is 48 bits and is shifted before truncation, with ``s``
       from 0 to 31. The clip takes the exact 49-bit sum.
     - ``golden``
   * - R5
     - The locked limit of 62,000 cells lets the size check pass up to 93,000
       logic cells, three times the requirement.
     - serious as raised
     - No change. The locked value is a ceiling against runaway synthesis,
       because synthesis settings alone move the count by about half and a
       locked file cannot be mended later. The 31,000-cell target is held by
       the project's own count at the first synthesis, where ``LANES`` is set
       to come nearest it, and stands in the table of targets against results.
       The first synthesis counted 65,339 logic cells at 32 lanes, so
       ``LANES`` is 16.
     - logic cells per module at the first synthesis, recorded with the runs
   * - R6
     - Extractions were filed by count alone. A 10 us core stop at 16
       extractions per bin dropped 8 extractions, and every later frame of
       the run was offset by half a bin. An acquisition reset in mid-frame
       rotated later frames by about 100 bins.
     - serious
     - The acquisition side counts dropped extractions and the next beat
       carries the count, so the core keeps its position and marks the frame
       incomplete. An acquisition, gate or core reset during a run ends the
       run with its cause. Extractions are at least 8 gate cycles apart.
     - ``overflow``, ``resets``
   * - R7
     - A domain reset asserted 50 ps before a push or pop edge cleared the
       enable inside the setup window of pointers that only the power-on
       reset clears. The binary and Gray pointers disagreed and eight stale
       beats were read. Neither zero-delay simulation nor sign-off shows this.
     - serious
     - The flip-flops that carry each crossing's push, pop and write data
       take the domain reset on a clock edge, so a transfer happens whole or
       not at all. C4 deepens this. ``lnk_tx_valid`` takes the link reset
       through its assertion synchronizer in the same way. The cancel still
       relies on the order in
       which the reset reaches the assertion synchronizer and the FIFO's
       write stage inputs, which is bounded by a timing constraint of 0.30 ns
       (Vostok-DCV specification, sections Reset structure and Known limits).
     - ``min_resets``, and ``stops`` for the transmit pushes, in zero-delay
       simulation only, which cannot show the setup-window case at the
       crossings. Its link resets in 0.5 ns steps around an accepted transmit
       word, with a host that takes the port 1 ns ahead of the edge, cover
       ``lnk_tx_valid`` (run r10). The crossing reset structure check
       (``check-crossing-resets``) finds no flip-flop against the rule. The
       reset order bound in the functional constraints, its upper side timed
       by sign-off and the order by the own check ``check-reset-order``
       (runs r11 and r13)
   * - R8
     - The power-on reset cleared the crossings but not the logic that feeds
       them. With ``rst_link_n`` released 200 ns earlier, ``lnk_rx_ready``
       rose and the first word vanished into a FIFO still held in reset. The
       power-on reset alone in mid-spectrum cut a packet short.
     - serious
     - ``rst_por_n`` is ANDed into every domain reset ahead of its
       synchronizer and reaches each crossing side through that side's own
       synchronizer. The power-on reset alone resets the whole block.
     - ``resets``
   * - R9
     - A link reset split a configuration packet across FIFO beats, so new
       weights reached only some channels. A registered ``lnk_tx_data`` word,
       popped before its handshake, was cleared by a link reset and never
       sent.
     - serious
     - Configuration is committed in whole packets inside the link domain.
       A transmit word is copied into a link-clocked output register that
       only the power-on reset clears, and it leaves the FIFO only once it
       has been accepted. The framer's packet state survives a link reset.
     - ``resets``, ``min_resets``
   * - R10
     - The 52% start was computed on area before scan, but scan replacement
       runs at the floorplan. Swapping 7,670 flip-flops adds 0.111 mm2, so the
       first database with an outline read 55 to 57%.
     - serious
     - The 52% is measured on the floorplan database after scan replacement,
       and the outline is sized from the scan-swapped area (about 3.43 mm2 of
       L in a 2,330 x 1,795 um box).
     - CI utilization script on the floorplan database after scan
       replacement, 52% within 1%
   * - R11
     - The flip-flop table left out the extraction FIFO's storage and the
       correlator's broadcast registers, about 730 flip-flops.
     - minor
     - The table is recounted to 8,200 flip-flops and the extraction FIFO is
       4 deep.
     - first synthesis statistics per module against the table. A row off by
       more than 5% reworks the outline and ``LANES`` before the freeze
   * - C1
     - Stopping the link clock left the host handshakes live. With
       ``lnk_rx_ready`` and ``lnk_tx_valid`` high when the gate closed, a
       host on the free-running clock sent ten words that no flip-flop took
       and took one spectrum word ten times. Every FIFO stayed correct, so a
       crossing check alone passed.
     - serious
     - ``lnk_rx_ready`` and ``lnk_tx_valid`` are masked with the link gate's
       enable from the free-running controller, so both are low in the
       cycles whose closing edge is held and in no other.
     - ``link_stop``
   * - C2
     - Extractions that arrived between runs shifted the next run. After a
       core reset ended a run and the core stopped, ten extractions arrived,
       four filled the FIFO and six were counted as dropped. The next run's
       first extraction carried a count of six and went into bin 6, and every
       later frame was rotated. The sequencer could also extract before the
       core had joined the run.
     - serious
     - The acquisition side gets its own run level and pushes nothing outside
       a run. The domains join in the order core, acquisition, gate, each
       acknowledging, and the core joins only with the FIFO empty.
     - ``between_runs``
   * - C3
     - A 200 us acquisition stop at bin 100, at one extraction per 10 us bin,
       lost 20 extractions that the ingest unit never saw. No count or flag
       reported the gap, so bin 120's data went into bin 100 and every later
       frame was rotated by 20 bins.
     - serious
     - An acquisition stop during a run ends the run with its own cause. The
       acquisition side drops the partial extraction at its first edge after
       the restart, and the open frame is discarded. The run drains only after
       that restart, so ``core_busy`` stays high until then.
     - ``acq_stop``
   * - C4
     - The push and data flip-flops took reset on a clock edge, but the logic
       feeding them was cleared asynchronously. A reset 0.3 ns before an edge
       let push sample 1 while the data flip-flops took a mixture of old and
       cleared bits. The torn beat completed bin 251 and the corrupt frame was
       sent as good. Push could also go metastable and corrupt a pointer.
     - serious
     - Push and data pass through two stages without asynchronous clear, and
       a synchronizer of the reset's assertion cancels any beat that has not
       reached the storage. The pop is registered in one stage, so a pop
       sampled in the cycle of the assertion completes.
     - ``min_resets``, and for the order of arrival that the cancel relies on,
       the reset order bound in the functional constraints and the own check
       ``check-reset-order`` (runs r11 and r13), as for R7
   * - C5
     - The four-bit drop count wrapped in a short core stop. A 20 us stop at
       16 extractions per bin dropped 28 extractions, the count wrapped to 12,
       and every later frame was off by one bin while reported as good.
       Saturating at 15 fails the same way.
     - serious
     - The count is 12 bits and saturates at 4,095, which covers a frame of
       4,032 extractions. A saturated count ends the run with ``DROP_LIMIT``.
     - ``overflow``
   * - C6
     - After a link reset in the middle of a packet the host, which was not
       reset, sent the rest of the packet, and the parser took a payload word
       as a header. Depending on its value this committed a wrong setting,
       started a run or swallowed later packets.
     - serious
     - Bit 31 of every received word marks a header, and payload fields are
       split to fit in 31 bits. After a link reset the parser discards words
       until a header.
     - ``resets``, ``config``

Changes to the plan
===================

Folding in the fixes above changed the plan in four further places, D1 to D4.
D5 is a fault that the testbench found in the RTL, with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 42 20

   * - ID
     - Change
     - Reason
     - Covered by
   * - D1
     - The gate-to-core sequencer event FIFO is removed.
     - A run start and a gate reset are handled by the link run control, and
       bins are placed by extraction count, so the core needs no event from
       the gate.
     - ``between_runs``, ``resets``
   * - D2
     - The restart flag in the extraction beat is replaced by the link run
       control seeing each domain's reset and ending the run with that cause.
     - The flag reached the core only with the next beat, which may never
       come after a reset, and it served the acquisition reset alone. The
       link run control needs each domain's state for the run order of C2
       anyway, and ends the run for a core, acquisition or gate reset in one
       place.
     - ``resets``, ``min_resets``
   * - D3
     - The extraction beat is 140 bits, 128 bits of intensity and a 12-bit
       saturating drop count, and the extraction FIFO is 4 x 140.
     - C5 needs 12 bits, and D2 frees the flag bit.
     - ``overflow``
   * - D4
     - Ingest words that arrive between runs are ignored and not counted,
       where the plan dropped and counted them.
     - The acquisition side has no path to status between runs. Its count
       travels only inside a pushed beat, and C2 forbids a push outside a
       run.
     - ``between_runs``
   * - D5
     - A malformed extraction sets the acquisition side's drop count to 4,095
       at once. The next pushed beat then ends the run with ``DROP_LIMIT``
       before it is added, and 4,095 is added to ``extractions_dropped``.
       After a fourth word without ``ing_last``, words are skipped up to and
       including the next word with ``ing_last``.
     - A serious fault, found by the testbench's ``overflow`` run. A missing
       ``ing_last`` on one extraction made the packer drop it and then skip
       the next good extraction while counting one drop. Every later frame of
       the run was shifted by one extraction and sent without the incomplete
       flag. The bin position is unknown after a malformed extraction, so the
       run must end.
     - ``overflow``

Register clock gating
=====================

The register clock gates of release 1.1 were reviewed from the requirements,
the specification's section Clocks and resets and the changed RTL alone. The
review worked through stop and restart requests in the cycle that a bank's
enable changes, each domain reset with a gate closed and the first access
after it, shift with a gate's enable low, the FIFO words behind their gates,
the sources of every enable, and glitches on the enables. It compared the
gated and the ungated RTL cycle by cycle on all twelve testbench runs and on
28 random stress runs with stops, resets and power-on resets at random times,
and found them equal. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Scan cannot see a gate enable stuck at 0. Every register gate's test
       enable is ``test_mode``, which is 1 in shift and in capture, so each
       gate passes every edge under test whatever its enable. With the
       ``GATE`` pin of ``u_core_ctrl.u_cg_pattern`` forced to 0,
       ``cfg_pattern`` keeps its reset value through a run and every spectrum
       is wrong, while the same fault changes nothing in test mode.
     - minor
     - Not changed in release 1.1, and listed in the specification's Known
       limits. Taking ``scan_en`` as the register gates' test enable would
       let capture cycles follow the enables, with shift unchanged. The
       project runs no ATPG, and the requirements set no fault coverage.
     - not covered
   * - G2
     - The specification said that no gated bank loads in the first cycle
       after its reset. ``u_core_ctrl.event_word`` loads the restart event in
       that cycle after every core reset. Its gate passes the edge, because
       its enable is high through the whole reset, so only the sentence was
       wrong.
     - minor
     - The specification's section Register clock gates names
       ``event_word`` as the one bank that loads in that cycle, and why its
       edge passes.
     - ``resets``, ``min_resets``, ``stops``
   * - G3
     - 18 branches can no longer be reached. A gated bank sees an edge only
       when it loads or is in reset, so the hold arm of its ``if (load)``
       runs only with the gate open in test mode, which the testbench never
       selects. Branch coverage fell from 98.9% to 95.1%.
     - minor
     - No exclusion was added. The 18 branches stay counted as uncovered, and
       the coverage bar of 90% is met.
     - the coverage check

Run control and root gate mends
===============================

Four faults of the RTL were mended after run r27: a ``RUN_END`` of an ended
run ended the next one, a reset or acquisition stop inside a link stop was
never seen, steady status polling held off the spectra, and a domain reset set
the root gate's enable between clock edges. The mends (a run tag in
``RUN_END``, ``sync_hold`` for the reset status and the acquisition stop, a
fair order of status and spectrum packets, and a stop controller without
asynchronous set) were reviewed from the requirements and the specification
alone, with cases worked edge by edge and checked in a simulation of the RTL.
That review gave H1 to H5 and could not break the fair order or the held
status while the link clock runs. The count of ``RUN_END`` events that
replaced the run tag for H5 was reviewed the same way. That review gave H6 and
H7 and could not break the count otherwise, with core, link and power-on
resets, clock stops and several causes in one cycle worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - A ``SET_ITERATIONS`` header is taken at the last edge before a link
       stop, and ``rst_link_n`` is pulsed while ``clk_link`` is held. The
       reset's assertion synchronizer is low before the gate passes its first
       edge, so the parser cancels the finished packet, and the setting is
       lost. A ``READ_STATUS`` is lost the same way.
     - serious
     - The parser's cancel comes from its own assertion synchronizer on the
       gated link clock, which counts passed edges.
     - ``link_stop``
   * - H2
     - A core reset while a core stop holds the clock inside a spectrum
       packet. The restart event reaches the transmit FIFO's second write
       stage at the last edge that the gate passes after the reset, so the
       packet stays open and every status request waits until the core runs
       again.
     - minor
     - The core's event register resets to the restart event, which is pushed
       at the first edge out of reset. A release in the synchronizers' setup
       window or a full transmit FIFO still delays it (specification, Known
       limits).
     - ``min_resets``
   * - H3
     - A stop request that rises just before a core reset ends is held seven
       edges after the request, against the bound of six.
     - minor
     - The specification counts the stop latency from the later of the
       request and the domain's release from reset. Holding the gate one edge
       longer after a reset, to cover H2, broke the bound in ``between_runs``
       and was not kept.
     - ``between_runs``
   * - H4
     - With ``clk_link`` at 100 ns, an acquisition stop whose request falls as
       soon as ``stop_ack_acq`` rises leaves an acknowledge of four
       acquisition cycles, which the link's synchronizer misses in half the
       phases. The acquisition side has left the run, and the run hangs.
     - minor
     - The link run control also ends the run with ``ACQ_STOP`` when the
       acquisition acknowledge has been low for two link cycles in
       ``START_GATE`` or ``RUNNING``.
     - ``acq_stop``
   * - H5
     - With a run tag that counts run starts modulo 32, a ``RUN_END`` waits
       behind a spectrum word that the host does not take, and the host
       starts and stops 31 runs without extractions. The tag comes round, and
       the old event ends the 32nd run.
     - serious
     - The tag is replaced by a count of ``RUN_END`` events written to the
       transmit FIFO, which the link takes with the start acknowledge and
       matches against its own count of consumed events. Runs without events
       do not move the count, and the FIFO holds fewer events than the count
       wraps at.
     - ``between_runs``
   * - H6
     - A beat is pushed into the extraction FIFO at the acquisition edge that
       leaves a run, and ``clk_acq`` is held right after it. The
       acknowledge has fallen, ``DRAIN`` ends, and the core empties the FIFO
       for the next run before the beat is written. The next run takes the
       beat as its first extraction, and every frame is one extraction off.
     - serious
     - The acquisition acknowledge stays high while a beat is in the write
       stages (``cdc_fifo`` output ``wr_staged``), so the beat is written
       before ``DRAIN`` ends.
     - Not covered. No bench case times a push to that edge from the ports.
       Shown in a review simulation that placed the beat in the write stage,
       on the RTL before the mend.
   * - H7
     - With the beat of H6 carrying a saturated drop count and slow clocks,
       the new run's core writes a ``RUN_END`` after its acknowledge and
       before the link takes the live count. The link takes a count that
       includes the run's own event, ignores it, and the run never ends.
     - minor
     - The core copies the count when it enters the run, and the link takes
       the copy, which changes only with the acknowledge. H6 removes the
       early event itself.
     - As H6, shown in the review simulation only.
