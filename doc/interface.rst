===================================
Vostok-DCV interface specification
===================================

Vostok-DCV is reached through four interfaces: the ingest port from the
time-of-flight front end, the host link in each direction, and the two gate
outputs. The host link carries every setting in and every spectrum and status
word out as in-band packets, so the block has no register bus. Settings take
effect only as whole packets, and status is read back as a packet. How the
block works inside is described in the Vostok-DCV specification.


Ports
=====

Resets are active low. A port whose clock column names a clock is sampled or
driven on that clock's rising edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 18 42

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.510 ns (117.5 MHz)
   * - ``clk_acq``
     - in
     - 1
     -
     - acquisition clock, 12.5 ns (80 MHz)
   * - ``clk_gate``
     - in
     - 1
     -
     - gate clock, 25.0 ns (40 MHz)
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 20.0 ns (50 MHz)
   * - ``rst_por_n``
     - in
     - 1
     - asynchronous
     - power-on reset of the whole block
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core domain reset
   * - ``rst_acq_n``
     - in
     - 1
     - asynchronous
     - acquisition domain reset
   * - ``rst_gate_n``
     - in
     - 1
     - asynchronous
     - gate domain reset
   * - ``rst_link_n``
     - in
     - 1
     - asynchronous
     - link domain reset
   * - ``ing_data``
     - in
     - 32
     - ``clk_acq``
     - two 16-bit intensities. Word ``k`` of an extraction holds channel
       ``2k`` in bits 15:0 and channel ``2k + 1`` in bits 31:16
   * - ``ing_valid``
     - in
     - 1
     - ``clk_acq``
     - ``ing_data`` holds a word. There is no ready, and every valid word is
       taken or ignored
   * - ``ing_last``
     - in
     - 1
     - ``clk_acq``
     - marks the fourth word of an extraction
   * - ``lnk_rx_data``
     - in
     - 32
     - ``clk_link``
     - received word
   * - ``lnk_rx_valid``
     - in
     - 1
     - ``clk_link``
     - the host offers ``lnk_rx_data``
   * - ``lnk_rx_ready``
     - out
     - 1
     - ``clk_link``
     - the block takes a word at this edge
   * - ``lnk_tx_data``
     - out
     - 32
     - ``clk_link``
     - transmitted word, registered
   * - ``lnk_tx_valid``
     - out
     - 1
     - ``clk_link``
     - the block offers ``lnk_tx_data``, registered and masked by a
       registered copy of the link clock enable and by the link reset's
       assertion synchronizer
   * - ``lnk_tx_ready``
     - in
     - 1
     - ``clk_link``
     - the host takes a word at this edge
   * - ``gate_open``
     - out
     - 1
     - ``clk_gate``
     - ion gate open, registered
   * - ``gate_extract``
     - out
     - 1
     - ``clk_gate``
     - one-cycle extraction pulse, registered
   * - ``stop_req_core``, ``stop_req_acq``, ``stop_req_gate``,
       ``stop_req_link``
     - in
     - 1 each
     - asynchronous
     - level. High requests that the domain's clock be held
   * - ``stop_ack_core``, ``stop_ack_acq``, ``stop_ack_gate``,
       ``stop_ack_link``
     - out
     - 1 each
     - the domain's free-running clock
     - high while the domain's clock is held, registered
   * - ``core_busy``
     - out
     - 1
     - ``clk_link``
     - the core has work for the current or ending run, registered
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode. Holds every synchronized reset inactive and opens
       every root clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - scan shift clock
     - chain inputs, unused until scan is inserted
   * - ``scan_out``
     - out
     - 8
     - scan shift clock
     - chain outputs, 0 until scan is inserted

In functional mode ``test_mode`` and ``scan_en`` must be 0.


Ingest port
===========

The front end answers each ``gate_extract`` pulse with one extraction of four
words, with ``ing_last`` on the fourth. A word with ``ing_valid`` low is
ignored. The words of one extraction need not be in consecutive cycles, but
an extraction must be complete before the next one starts.

An extraction is kept only when ``ing_last`` comes with its fourth word. Any
other extraction is malformed. After a malformed extraction the acquisition
side cannot tell which extraction the following words belong to, so the bin
position is lost. It therefore sets its drop count to the saturated value of
4,095 at once. The next extraction that it pushes carries 4,095, and the core
ends the run with cause ``DROP_LIMIT`` before that extraction is added. The
4,095 drops are added to ``extractions_dropped``, and the open frame is
discarded as at any run end.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ing_last`` on the first, second or third word
     - Malformed at that word. The drop count goes to 4,095, and the next
       word starts a new extraction.
   * - fourth word without ``ing_last``
     - Malformed at that word. The drop count goes to 4,095. Later words are
       skipped up to and including the next word with ``ing_last``, and the
       word after it starts a new extraction.
   * - a complete extraction while the extraction FIFO is full
     - The extraction is dropped, and the drop count rises by 1 unless it is
       already 4,095.
   * - any word at the first ``clk_acq`` edge after a stop of the
       acquisition clock during a run
     - Ignored. The acquisition side leaves the run at that edge, and the
       partial extraction is dropped uncounted.
   * - words while the acquisition side is outside a run or in reset
     - Ignored and not counted.

A run start clears the word position and the drop count. The count of dropped
extractions travels in the next extraction that is pushed, so drops after the
last pushed extraction of a run, a malformed extraction among them, are not
reported.

Start a run only once the front end has answered every ``gate_extract`` of the
run before. Words of an extraction that arrive after the acquisition side has
joined the next run are taken as that run's first extraction and shift every
bin.


Host link
=========

Handshake
---------

A word moves in either direction at a rising edge of ``clk_link`` at which
valid and ready are both high.

``lnk_rx_ready`` is high whenever the link clock is not held, from the edge
after the link domain leaves reset, because the parser takes one word in every
cycle. After a link or power-on reset it therefore rises at the fourth edge of
``clk_link`` after the release, or at the fifth if the release falls in the
first flop's setup window (Vostok-DCV specification, section Reset structure).

``lnk_tx_data`` and ``lnk_tx_valid`` come from flip-flops on the link clock,
so both change only just after a rising edge of ``clk_link``, except that
``rst_por_n`` clears both at once. ``lnk_tx_valid``
is high while the output register holds a word, except in a link or power-on
reset (see below) and while the link clock is held. The word stays on
``lnk_tx_data`` until it is accepted, also while ``lnk_tx_valid`` is forced
low. Spectrum headers and data words are copied from the head of the transmit
FIFO, and a copied word leaves the FIFO only once it has been accepted.
Trailers, status headers and status words are made by the framer. The register
is cleared only by the power-on reset, so a link reset neither loses nor
repeats a word. The word held across the reset is offered again, unchanged,
once the reset has ended.

The register is empty after every accepted word. After a word copied from the
transmit FIFO, the next word is loaded only once the FIFO shows the pop, which
takes one more cycle. This sets the closest spacing of accepted words, counted
from the edge ``n`` at which a word is accepted:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Accepted word
     - ``lnk_tx_valid`` low after
     - Next word accepted at
   * - spectrum header or data word (from the transmit FIFO)
     - edges ``n`` and ``n + 1``
     - edge ``n + 3`` or later
   * - trailer, status header or status word (from the framer)
     - edge ``n``
     - edge ``n + 2`` or later

A spectrum packet of 506 words therefore takes at least 1,517 link cycles, and
a status packet of 23 words at least 46. ``lnk_tx_valid`` rises later than
shown when the next word is not yet in the transmit FIFO, and an event that
the framer consumes at the head of the FIFO delays the next word by two
cycles. While the host holds ``lnk_tx_ready`` low, the offered word waits with
``lnk_tx_valid`` high and is accepted at the first edge at which
``lnk_tx_ready`` is high.

The stop masks follow the link clock enable cycle by cycle. After a stop
request, the controller clears the clock enable at edge 3 (counted from the
first edge that samples the request), ``lnk_rx_ready`` and ``lnk_tx_valid``
fall right after it, and edge 4 is the first held edge. After a restart
request, the enable is set at edge 3, the masks lift after it, and edge 4 is
the first passed edge. The masks are therefore low in every cycle whose closing
edge is held, and in no other cycle on account of the stop. A host that keeps
running on the free-running ``clk_link`` loses or repeats no word.

A link reset opens the clock gate while a stop request is pending, at the
fourth edge after the assertion. The ``lnk_tx_valid`` mask stays low in every
cycle while the request is high. With a request that is high when the link
domain leaves reset, the enable normally clears at the same edge at which the
receive parser becomes ready, so neither side moves a word until the restart.
If the reset's assertion synchronizer takes the release one edge after the
release synchronizer, the enable clears one edge later, and the receive side
can take one word at that passed edge. No word is lost either way, because the
held word waits in the output register for the restart.

``rst_por_n`` pulls both signals low as soon as it is asserted, and
``rst_link_n`` does the same to ``lnk_rx_ready``, which falls within about
2 ns of either assertion because the link clears pass delay cells
(Vostok-DCV specification, section Reset structure). ``lnk_tx_valid`` takes the
link reset through the reset's assertion synchronizer instead, because the
output register behind it is kept across a link reset. Counting from the first
rising edge of ``clk_link`` after ``rst_link_n`` falls (edge 1):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``rst_link_n`` falls
     - ``lnk_tx_valid`` low after
   * - outside the setup window of edge 1
     - edge 2
   * - inside the setup window of edge 1
     - edge 2 or edge 3

A word can therefore still be accepted at edge 1 and edge 2, and at edge 3 in
the second case. Such a word is taken exactly once: it leaves the output
register as at any other edge and is not offered again after the reset. A word
that is not accepted by then stays in the register and is offered again,
unchanged, from the second edge after ``rst_link_n`` is released. That is
normally two edges before ``lnk_rx_ready`` rises, and one to three edges before
it, because the assertion and release synchronizers resolve independently. If you do not want a word accepted after
you assert ``rst_link_n``, hold ``lnk_tx_ready`` low from the same edge.

Receive words
-------------

Bit 31 of every received word tells a header from a payload word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - header
     - 31
     - 1
   * -
     - 30:27
     - opcode
   * -
     - 26:0
     - operand
   * - payload
     - 31
     - 0
   * -
     - 30:0
     - payload field

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 58

   * - Opcode
     - Name
     - Payload words
     - Operand or payload
   * - 1
     - ``SET_PATTERN``
     - 3
     - payload 0 bits 30:0 hold sequence elements 0 to 30, payload 1 bits
       30:0 hold elements 31 to 61, payload 2 bit 0 holds element 62
   * - 2
     - ``SET_TIMING``
     - 0
     - bits 15:0 bin width in gate cycles, bits 19:16 extractions per bin
       minus 1, bits 23:20 stretch (extra open bins)
   * - 3
     - ``SET_WEIGHT``
     - 0
     - bits 26:24 channel, bits 20:16 shift ``s``, bits 15:0 weight ``w``
   * - 4
     - ``SET_CEILING``
     - 1
     - payload 0 bits 30:0 ceiling
   * - 5
     - ``SET_ITERATIONS``
     - 0
     - bits 3:0 iterations, 1 to 15
   * - 6
     - ``RUN``
     - 0
     - bit 0 is 1 to start a run and 0 to stop it
   * - 7
     - ``READ_STATUS``
     - 0
     - none

Operand and payload bits that the table does not name should be 0 and are
ignored. A packet takes effect only when its last word has arrived, which for a
packet without payload is its header. It takes effect at the second rising
edge of ``clk_link`` after the edge that accepts that word. A ``SET_PATTERN``
or ``SET_TIMING`` packet then starts the expansion of the gate pattern, and a
run start waits for it (Vostok-DCV specification, section Gate pattern).

Receive errors
--------------

Each error below discards its packet and adds 1 to ``packet_errors``, and
nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - opcode 0 or 8 to 15
     - header discarded
   * - payload word outside a packet
     - word discarded, counted for every such word, except while the parser
       hunts after a link or power-on reset
   * - header before the previous packet's payload is complete
     - the unfinished packet is discarded and counted, and the new header
       starts a packet
   * - ``SET_*`` packet while the run state is not idle
     - the whole packet is received and discarded, counted once
   * - ``SET_TIMING`` with bin width below 8 x extractions per bin
     - discarded
   * - ``SET_ITERATIONS`` with 0
     - discarded
   * - ``RUN`` start while the run state is not idle
     - discarded

A ``RUN`` stop while the run state is idle or draining is ignored and is not an
error. The run state and the bin width rule are checked at the edge at which
the packet takes effect.

Transmit words
--------------

Bit 31 of every transmitted word tells a header or trailer from a data word.
Every packet is a header, its data words and a trailer. A status packet is
sent only between packets.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Word
     - Bits
     - Field
   * - spectrum header
     - 31
     - 1
   * -
     - 30:28
     - 1
   * -
     - 27
     - 1 if the frame is incomplete
   * -
     - 26:25
     - pair ``k`` (channels ``2k`` and ``2k + 1``)
   * -
     - 24:16
     - 0
   * -
     - 15:0
     - frame number. The first frame of a run is 0, and every later frame,
       discarded or not, takes the next number, modulo 2^16
   * - spectrum data
     - 31
     - 0
   * -
     - 30:0
     - clipped estimate ``x'``
   * - status header
     - 31
     - 1
   * -
     - 30:28
     - 2
   * -
     - 27:8
     - 0
   * -
     - 7:0
     - 21, the number of status words
   * - status word
     - 31
     - 0
   * -
     - 30:0
     - see Status words
   * - trailer
     - 31
     - 1
   * -
     - 30:28
     - 3
   * -
     - 27:1
     - 0
   * -
     - 0
     - 1 if the packet was cut short (abort), 0 otherwise

A spectrum packet carries 504 data words in bin order, channel A before
channel B: bin 0 A, bin 0 B, bin 1 A and so on to bin 251 B. The four pairs of
a frame are sent in order 0 to 3. A spectrum packet that is cut short by a
core reset has fewer data words and an abort trailer.


Configuration fields
====================

Every field is held in the link domain and cleared only by the power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 24 14 8 20 34

   * - Field
     - Set by
     - Bits
     - Reset value
     - Range
   * - sequence, elements 0 to 62
     - ``SET_PATTERN``
     - 63
     - all 0 (the gate never opens)
     - any
   * - bin width
     - ``SET_TIMING``
     - 16
     - 400
     - 8 x extractions per bin to 65,535 gate cycles
   * - extractions per bin minus 1
     - ``SET_TIMING``
     - 4
     - 0 (one extraction)
     - 0 to 15
   * - stretch
     - ``SET_TIMING``
     - 4
     - 0
     - 0 to 15 bins
   * - weight ``w`` of channels 0 to 7
     - ``SET_WEIGHT``
     - 16 each
     - 1
     - 0 to 65,535, unsigned
   * - shift ``s`` of channels 0 to 7
     - ``SET_WEIGHT``
     - 5 each
     - 0
     - 0 to 31
   * - ceiling
     - ``SET_CEILING``
     - 31
     - 0x7FFFFFFF
     - 0 to 2^31 - 1
   * - iterations
     - ``SET_ITERATIONS``
     - 4
     - 8
     - 1 to 15

A run start is accepted with any committed configuration, the reset values
included.


Status
======

Status fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Field
     - Bits
     - Reset value
     - Meaning
   * - run state
     - 2
     - 0
     - 0 idle, 1 starting, 2 running, 3 draining
   * - last end cause
     - 4
     - 7 (``POR``)
     - cause of the last run end, codes 1 to 7 below
   * - ``frames_completed``
     - 31
     - 0
     - frames whose four pairs have all been sent
   * - ``frames_discarded``
     - 31
     - 0
     - frames discarded as overruns, at a run end, or skipped whole by a drop
       count. An open frame that has taken no extraction is not counted
   * - ``frames_incomplete``
     - 31
     - 0
     - frames deconvolved with extractions missing
   * - ``extractions_dropped``
     - 31
     - 0
     - extractions dropped on a full FIFO, plus 4,095 for a saturated drop
       count that ends a run, also after a malformed extraction
   * - ``packet_errors``
     - 31
     - 0
     - receive errors

The counters saturate at 2^31 - 1. The open frame and the deconvolution lost
to a core reset are not counted, and neither are the core events that were
still waiting in the core.

A reset or an acquisition stop that begins and ends while ``clk_link`` is held
still ends the run, at the first edge that the link clock passes after the
restart, because the link run control takes them on the free-running link
clock and holds them over the held edges.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - End cause
     - Recorded when
   * - 1
     - ``HOST_STOP``
     - a ``RUN`` stop packet ends the run
   * - 2
     - ``CORE_RESET``
     - ``rst_core_n`` is asserted during a run
   * - 3
     - ``ACQ_RESET``
     - ``rst_acq_n`` is asserted during a run
   * - 4
     - ``GATE_RESET``
     - ``rst_gate_n`` is asserted during a run
   * - 5
     - ``ACQ_STOP``
     - the acquisition clock is stopped during a run, or a run starts while
       it is held
   * - 6
     - ``DROP_LIMIT``
     - a beat with a saturated drop count reached the core, after 4,095
       drops or a malformed extraction
   * - 7
     - ``POR``
     - power-on reset, before any run has ended

Status words
------------

A ``READ_STATUS`` packet is answered with a status packet of 21 words. Bit 31
of every status word is 0, and bits that the table does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - bits 1:0 run state, bits 7:4 last end cause, bit 8 ``core_busy``
   * - 1
     - ``frames_completed``
   * - 2
     - ``frames_discarded``
   * - 3
     - ``frames_incomplete``
   * - 4
     - ``extractions_dropped``
   * - 5
     - ``packet_errors``
   * - 6
     - ``LANES``, the number of correlator lanes, which is 16
   * - 7
     - sequence elements 0 to 30 in bits 30:0
   * - 8
     - sequence elements 31 to 61 in bits 30:0
   * - 9
     - sequence element 62 in bit 0
   * - 10
     - timing, in the ``SET_TIMING`` operand layout
   * - 11
     - ceiling in bits 30:0
   * - 12
     - iterations in bits 3:0
   * - 13 to 20
     - shift in bits 20:16 and weight in bits 15:0 of channels 0 to 7


Clock control and gate outputs
==============================

``stop_req_<domain>`` and ``stop_ack_<domain>`` form a four-phase handshake for
each domain. ``stop_ack`` rises with the first held edge after the request and
falls with the first passed edge after the request is withdrawn. The
cycle-by-cycle timing is given in the Vostok-DCV specification, section Stop
handshake. A domain reset opens the domain's clock gate at the fourth edge of
its free-running clock after the assertion, or at the fifth if the assertion
falls in the first flop's setup window, and ``stop_ack`` falls with that
edge. A request that is still high after the reset is taken again.

``core_busy`` rises at the edge at which a ``RUN`` start packet takes effect,
the second rising edge of ``clk_link`` after the edge that accepts its header.
It falls once the run has drained, after the last spectrum word and the last
core event of the run have entered the transmit crossing. Those words and
events can still wait in the crossing when the next run starts. They are sent
and consumed as usual, and a ``RUN_END`` among them ends no later run (see
Crossing beats). Do not request a core stop while ``core_busy`` is high.

``gate_open`` is high in the open bins of the expanded pattern during a run.
``gate_extract`` is a one-cycle pulse for every extraction. Both are low
outside a run and during a gate reset. While ``clk_gate`` is held both keep
their values, so a stop in an extraction cycle stretches that pulse until the
restart.


Crossing beats
==============

These beats are internal. They are given here because the bench checks the
crossings beat by beat.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Beat
     - Bits
     - Field
   * - extraction (140 bits)
     - 127:0
     - intensities, channel ``c`` in bits ``16c + 15`` to ``16c``
   * -
     - 139:128
     - extractions dropped since the previous pushed beat, saturating at
       4,095, and 4,095 after a malformed extraction
   * - transmit (35 bits)
     - 31:0
     - word
   * -
     - 32
     - first
   * -
     - 33
     - last
   * -
     - 34
     - event. The word is then an event, which the framer consumes and never
       sends

For every pair the core pushes a beat with ``first`` that carries the
spectrum header, then 504 data beats with ``last`` on the final one. The
framer sends the trailer after every ``last``.

An event word holds its code in bits 31:28 and a value in bits 27:0.

.. list-table::
   :header-rows: 1
   :widths: 8 24 26 42

   * - Code
     - Event
     - Value
     - Effect in the link domain
   * - 1
     - ``FRAME_DONE``
     - 0
     - ``frames_completed`` + 1, after the last word of the frame's fourth
       pair
   * - 2
     - ``FRAME_DISCARDED``
     - 1 for an overrun, 0 for the open frame at a run end, 2 for a frame
       skipped whole by a drop count
     - ``frames_discarded`` + 1
   * - 3
     - ``DROPPED``
     - number of extractions, summed over the beats since the last
       ``DROPPED`` event
     - ``extractions_dropped`` + value
   * - 4
     - ``RUN_END``
     - cause (6, ``DROP_LIMIT``) in bits 3:0
     - the run ends with that cause if the event is the run's own, and
       otherwise nothing happens
   * - 5
     - ``CORE_RESTART``
     - 0
     - a spectrum packet that is open is closed at once with an abort trailer
   * - 6
     - ``FRAME_INCOMPLETE``
     - 0
     - ``frames_incomplete`` + 1

Events wait in the core until the transmit FIFO has room, with one counter
for each kind of frame event and a running total of drops, and a waiting event
goes into the FIFO ahead of spectrum words. Events may therefore fall between
the words of a spectrum packet, and the framer consumes them there without
sending anything. Waiting events enter the FIFO by kind, not in the order in
which they arose: ``CORE_RESTART``, ``RUN_END``, ``DROPPED``,
``FRAME_DISCARDED`` (overrun, open, skipped), ``FRAME_INCOMPLETE``,
``FRAME_DONE``. When an event counter reaches 128 or the drop total reaches
2^27, the frame store stops taking extractions until the events have left. No
event is lost except to a core reset.

A ``RUN_END`` can still wait in the crossing when its run has ended and later
runs have started. The core counts the ``RUN_END`` events that enter the
transmit FIFO, modulo 32, and copies the count when it enters a run. The link
run control takes the copy with the core's start acknowledge. It also counts the ``RUN_END`` events that it
consumes, and a run's own event is the one consumed when that count equals the
count taken at the start. Every other ``RUN_END`` is counted and has no other
effect. Both counts are cleared only by the power-on reset, and the FIFO holds
at most 16 events, so the counts of two events that wait together never meet,
however many runs start and end meanwhile.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - ingest update and deconvolver read of ``y`` on one frame store SRAM
     - The ingest update wins and the read waits. The deconvolver receives
       ``y`` in request order.
   * - two updates of one bin back to back
     - The frame store takes one beat at a time, so the second waits until
       the first is written and then adds to its sum. No sum is lost.
   * - a drop count that passes bins with no extraction in the frame
     - Those bins are written with zeros and read as 0 by the deconvolver.
   * - a frame closes while the deconvolver holds the other buffer
     - The new frame is discarded as an overrun and the same buffer is filled
       again.
   * - configuration packet during a run, starting or draining
     - Rejected, counted once in ``packet_errors``. The configuration is
       unchanged.
   * - ``RUN`` stop against a run that is starting or running
     - The run ends with ``HOST_STOP``. The open frame is discarded, a
       deconvolution in progress finishes and is sent, and ``core_busy``
       falls once the run has drained.
   * - several end causes that reach the link run control at the same edge
     - The run ends once and records the first cause in this order: host
       stop, core reset, acquisition reset, gate reset, acquisition stop,
       ``RUN_END`` from the core. Causes less than two link cycles apart at
       the ports (a ``RUN`` stop at the edge that accepts its header, a reset
       at its assertion, an acquisition stop at the rise of
       ``stop_ack_acq``, or at the acquisition restart for a stop too short
       to be seen) may be recorded either way.
   * - a header before the previous packet is complete
     - The unfinished packet is discarded and counted once, and the header
       starts a new packet.
   * - a receive packet against ``rst_link_n``
     - A packet whose last word was accepted before the assertion takes
       effect, also when the reset comes while ``clk_link`` is held. A last
       word torn by the assertion's edge makes the packet take effect whole
       or be cancelled whole. A packet still in reception is discarded whole. After the
       reset the parser discards payload words, uncounted, until a header,
       and the next packet is accepted.
   * - core events against ``rst_link_n``
     - The events wait in the transmit FIFO and the status counters pause
       until the reset has ended. No event is lost.
   * - ``RUN`` start right after ``SET_PATTERN`` or ``SET_TIMING``
     - The run is accepted and ``core_busy`` rises at once, but the domains
       join the run only once the gate pattern expansion has finished, so the
       first ``gate_extract`` comes that much later.
   * - ``READ_STATUS`` during a spectrum packet
     - The status packet is sent after the spectrum packet's trailer.
   * - a ``READ_STATUS`` and a spectrum header both waiting between packets
     - The status packet goes first, unless the packet before was also a
       status packet. Then the spectrum packet goes first. Spectrum and status
       packets therefore alternate under steady polling, and neither holds
       the other off.
   * - a second ``READ_STATUS`` before the first is answered
     - A ``READ_STATUS`` is answered by the first status packet whose header
       is loaded after the edge at which it takes effect. Requests waiting
       for the same header share it.
   * - an event consumed while a status packet is sent
     - Whether the packet shows it is free.
   * - a domain or power-on reset against a crossing transfer
     - The beat is pushed or popped whole or not at all.
   * - a core stop during a run
     - Extractions beyond the four in the FIFO are dropped and counted. The
       core keeps its position, and the frames concerned are marked
       incomplete. A saturated count ends the run with ``DROP_LIMIT``.
   * - an acquisition stop during a run
     - The run ends with ``ACQ_STOP``. The partial extraction is dropped and
       the open frame is discarded. ``core_busy`` stays high until the
       acquisition clock runs again.
   * - a gate stop during a run
     - The run continues and the sequencer resumes where it stopped.
   * - a link stop against a word on the host link
     - No word moves on a held edge, as described in Handshake.
   * - a link stop during a run
     - The run continues. The deconvolver stalls on a full transmit FIFO and
       later frames are overruns. A very long stop ends in dropped
       extractions and then ``DROP_LIMIT``, as described in Crossing beats.
   * - a stop request against a domain reset
     - The reset opens the clock gate at the fourth edge after its assertion.
       A request still high after the reset holds the clock four edges after
       the domain leaves reset in the core, acquisition and gate domains, and
       two edges after it in the link domain.
   * - a full extraction FIFO against a new extraction
     - The extraction is dropped and counted, and the next beat carries the
       count.
   * - a full transmit FIFO against a spectrum word
     - The deconvolver stalls until there is room.
   * - a core event and a spectrum word for the transmit FIFO in one cycle
     - The event goes first and the spectrum word waits.
   * - an ingest word outside a run
     - Ignored and not counted.
   * - an acquisition, gate or core reset during a run
     - The run ends with that reset's cause, also when the reset begins and
       ends while ``clk_link`` is held. See the Vostok-DCV specification,
       section What each reset alone does.
   * - a ``RUN`` start soon after an acquisition, gate or core reset
     - A ``RUN`` start header accepted less than four cycles of the reset
       domain's clock and two link cycles after ``rst_core_n``, ``rst_acq_n``
       or ``rst_gate_n`` is released can end the run at once with that
       reset's cause.
