============================
Vostok-DCV integration notes
============================

Vostok-DCV is a flat hard block in IHP SG13G2, top module ``vostok_dcv``,
with an L-shaped outline whose notch at the lower left holds the
time-of-flight converter. It has four functional clock domains (core,
acquisition, gate and link), each with its own reset and its own stop
handshake, and it reaches the chip through the ingest port from the
converter, the host link and the two gate outputs. These notes give what you
need to place, power, clock, reset, test and time the block on the chip. The
function, the ports and the packets are in the Vostok-DCV specification and
the Vostok-DCV interface specification.

The block is signed off at release 1.0 (run r19, commit 62af31c). The head
of main carries the work toward release 1.1, the power work with register
clock gates and new clock trees and the mends of the run control, and its
layout is run r30. Its figures below come from run r30 and are marked so, and
those of release 1.0 stand beside them where they differ. Read section Known limits before you plan around them.


Outline and pins
================

The bounding box is 2,406.72 x 1,852.20 um. The notch is 962.88 um wide and
835.38 um high, measured from the lower left corner. The core of the L sits
inside a 10 um margin (10.08, 11.34 to 2,396.64, 1,840.86 um, the notch cut
out). The block contains no row, wire or supply shape in the notch, so the
converter and the chip's own wiring can use every layer there. The LEF view
blocks each used layer only over the two rectangles of the L and gives the
outline as an ``OVERLAP`` polygon, so your placer sees the notch as free.

The block routes on Metal1 to TopMetal1. TopMetal2 is left to the chip, over
the whole block.

Every signal pin is a 0.2 x 1.0 um shape at the edge, on Metal2 on horizontal
edges (on the 0.48 um track grid) and on Metal3 on vertical edges (on the
0.42 um grid). Positions below are pin centres, from ``flow/pins.tcl``. The
LEF gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Edge
     - Layer
     - Span (um)
     - Pins, in order
   * - top, y = 1,851.70
     - Metal2
     - x = 992.16 to 1,332.96, 4.8 um pitch
     - ``lnk_rx_data[31:0]``, ``lnk_rx_valid``, ``lnk_rx_ready``,
       ``rst_link_n``, ``stop_req_link``, ``clk_link``, ``stop_ack_link``,
       ``lnk_tx_valid``, ``lnk_tx_ready``, ``lnk_tx_data[31:0]``, left to
       right
   * - right, x = 2,406.22, upper group
     - Metal3
     - y = 1,052.94 to 1,073.94, 4.2 um pitch
     - ``stop_ack_gate``, ``stop_req_gate``, ``rst_gate_n``, ``clk_gate``,
       ``gate_open``, ``gate_extract``, bottom to top
   * - right, x = 2,406.22, lower group
     - Metal3
     - y = 778.26 to 799.26, 4.2 um pitch
     - ``core_busy``, ``stop_ack_core``, ``stop_req_core``, ``clk_core``,
       ``rst_core_n``, ``rst_por_n``, bottom to top
   * - notch top edge, y = 835.88
     - Metal2
     - x = 958.08 down to 857.28, 4.8 um pitch
     - ``clk_acq``, ``rst_acq_n``, ``stop_req_acq``, ``stop_ack_acq``,
       ``ing_valid``, ``ing_last``, ``ing_data[31:16]``, from the inner corner
       leftward
   * - notch right edge, x = 963.38
     - Metal3
     - y = 831.18 down to 768.18, 4.2 um pitch
     - ``ing_data[15:0]``, from the inner corner downward
   * - bottom, y = 0.50
     - Metal2
     - x = 1,246.56 to 1,328.16, 4.8 um pitch
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, left
       to right

The host link pins sit in the gap between the two-port memories at the top
left and the frame store memories at the top right. The gate and core groups
sit on the right edge between the two frame store pairs, and the ingest pins
wrap the inner corner of the notch next to the acquisition logic. The test
pins are in the right leg, clear of the bottom frame store pair.


Supply
======

The block has two supply nets, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to ``VDD`` inside the block. The supply pins are
the TopMetal1 straps of the block's grid: vertical straps 2.2 um wide, one net
every 37.8 um, so each net repeats every 75.6 um. ``VSS`` straps are centred
at x = 23.68 + 75.6 k um (32 straps) and ``VDD`` straps at x = 61.48 + 75.6 k
um (31 straps). Straps left of x = 962.88 start above the notch.

The IR drop figure assumes that the chip crosses the block with horizontal
TopMetal2 straps, a ``VDD`` and a ``VSS`` strap in every 150 um, ``VDD`` at
37.5 um and ``VSS`` at 112.5 um in each period, counted from the block's lower
edge. You must drop a via stack wherever such a strap meets a TopMetal1 strap
of its own net. The feed points used (331 for ``VDD`` and 319 for ``VSS``) are
listed in ``signoff/power_sources.toml``, which ``scripts/power_sources.tcl``
writes from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Static IR drop, worst rail
     - 0.073% of the supply (0.88 mV) in run r30, 0.138% (1.66 mV) in
       release 1.0, limit 3%
   * - Power at the typical corner, on the testbench's ``workload`` run
     - 35.7 mW in run r30, 79.4 mW in release 1.0
   * - Current density in straps and vias
     - worst 14.0% of the technology's DC limit in run r30, 25.7% in
       release 1.0

The drop is the block's own, from the TopMetal1 pins to the cells. The drop
of the chip's grid up to the TopMetal2 straps adds to it, so the 3% must be
shared between the two levels. If your TopMetal2 grid is coarser than a strap
pair every 150 um, each TopMetal1 strap is fed at fewer points, and the part
of the drop along the straps grows roughly with the square of the feed
spacing. The figure above then no longer holds. Set the pitch and offsets in
``scripts/power_sources.tcl`` to your grid, regenerate the feed points, and run
the sign-off command's ``ir`` check again.


Clocks
======

The four functional clocks are asynchronous to each other, and every clock
port must be driven by a free-running clock. The block gates each domain at
its root itself.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 24 24

   * - Port
     - Period
     - Domain
     - Stopped by the chip
     - Insertion delay, skew (r19; r30)
   * - ``clk_core``
     - 8.510 ns (117.5 MHz)
     - frame store, deconvolver, memories
     - between acquisition runs, while ``core_busy`` is low
     - 2.622 ns, 0.445 ns; 2.641 ns, 0.559 ns
   * - ``clk_acq``
     - 12.5 ns (80 MHz)
     - ingest
     - when the front end sleeps
     - 1.436 ns, 0.177 ns; 1.976 ns, 0.368 ns
   * - ``clk_gate``
     - 25.0 ns (40 MHz)
     - gate sequencer
     - with the ion source
     - 1.185 ns, 0.056 ns; 1.375 ns, 0.243 ns
   * - ``clk_link``
     - 20.0 ns (50 MHz)
     - configuration, run control, status, host link
     - when the link sleeps
     - 1.688 ns, 0.252 ns; 1.955 ns, 0.230 ns

Insertion delay and skew are extracted values at the slow corner, over every
register and memory clock pin of the domain. Release 1.0 is within the
specification's limits of 2.7 ns and 0.6 ns on its registers. Run r30, of the
head's RTL, meets both in every domain over registers and memories, with the
core at 2.641 ns insertion and 0.559 ns skew.
Below each root gate, 58 register clock gates (``sg13g2_slgcp_1``) stop the
clock of register banks between their loads. They are listed in the
Vostok-DCV specification, section Register clock gates. In shift mode the tester drives
all four clock ports at 25 MHz (section Scan).

Stop and restart
----------------

Each domain has a four-phase handshake with the chip's clock controller.
Raise ``stop_req_<domain>`` (an asynchronous level) to ask for the domain's
clock to be held. The block synchronizes it on the free-running clock, closes
its root clock gate, and raises ``stop_ack_<domain>`` with the first held
edge. Lower the request to restart, and ``stop_ack`` falls with the first
passed edge. Keep the clock port running while the domain is stopped, because
the handshake runs on it.

The stop takes four cycles of that domain from the first edge that samples the
request to the held edge, and the restart four to the first passed edge. A
request that changes inside the first synchronizer flop's setup window is taken
one edge later, which gives five. The bound is six cycles. The bench measured
4 and 4 in every domain (run r12). The edge-by-edge sequence is in the
Vostok-DCV specification, section Stop handshake.

``stop_ack`` and ``core_busy`` are register outputs that your controller must
synchronize. While ``clk_link`` is held, ``lnk_rx_ready`` and
``lnk_tx_valid`` are forced low, so a host on the free-running ``clk_link``
loses or repeats no word. A domain reset opens its clock gate at the fourth
edge of the free-running clock after the assertion, on a clock edge like any
other enable change, and ``stop_ack`` falls with that edge. A request that is
still high after the reset is taken again, and the domain runs three edges
out of reset before its clock is held (one in the link domain).

The core rule
-------------

``core_busy`` rises at the second rising edge of ``clk_link`` after the edge
that accepts a ``RUN`` start header, and falls once the run has drained, after
the last spectrum word and the last core event have entered the transmit
crossing. Never request a core stop while ``core_busy`` is high. Between runs
you can stop the core clock. Configuration lives in the link domain, so you
can configure the block while the core is stopped, and the rise of
``core_busy`` at a ``RUN`` start is your signal to let the core run again.

What a stop of each domain does during a run is given in the Vostok-DCV
specification, section Stops during a run. In short, a gate or link stop
keeps the run going, and an acquisition stop ends it with cause ``ACQ_STOP``.
A run drains only once every domain has left it on its own clock, so after an
acquisition stop ``core_busy`` stays high until ``clk_acq`` runs again, and a
gate or core clock held at a run end delays the drain in the same way.


Resets
======

There are five active-low resets. The power-on reset ``rst_por_n`` is ANDed
into each domain reset ahead of its synchronizer, so it resets the whole
block. A domain reset is asserted asynchronously and released through a
two-flop synchronizer and a release flip-flop on the domain's free-running
clock, so the domain leaves reset on the third rising edge after the release
(the fourth if the release falls in the first flop's setup window). Every
free-running clock must toggle while any reset is asserted and until it has
been released.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Minimum low time
     - Slowest clock that must see it
     - What it clears
   * - ``rst_core_n``
     - 80 ns
     - 4 cycles of ``clk_link``
     - both frame buffers and the deconvolution in progress, uncounted. A run
       ends with ``CORE_RESET``, and an open spectrum packet is closed with an
       abort trailer
   * - ``rst_acq_n``
     - 80 ns
     - 4 cycles of ``clk_link``
     - a partial extraction. A run ends with ``ACQ_RESET`` and its open frame
       is discarded, and a deconvolution in progress finishes and is sent
   * - ``rst_gate_n``
     - 100 ns
     - 4 cycles of ``clk_gate``
     - the gate sequencer, with ``gate_open`` and ``gate_extract`` low at
       once. A run ends with ``GATE_RESET``
   * - ``rst_link_n``
     - 80 ns
     - 4 cycles of ``clk_link``
     - a receive packet in progress. Configuration, the run, status and the
       transmit stream are kept, and the word held on ``lnk_tx_data`` is
       offered again
   * - ``rst_por_n``
     - 100 ns
     - 4 cycles of ``clk_gate``
     - the whole block, crossings included. Configuration and counters return
       to their reset values

A reset of the core, acquisition or gate domain outside a run ends nothing.
No port accepts a transfer while the logic behind it is in reset:
``lnk_rx_ready`` and ``lnk_tx_valid`` are low during a link or power-on reset,
and ingest words are ignored during an acquisition reset. The full effect of
each reset is in the Vostok-DCV specification, section What each reset alone
does.

One limit binds the reset controller. ``lnk_tx_valid`` takes ``rst_link_n``
through its assertion synchronizer, so it stays high for two rising edges of
``clk_link`` after the assertion, three if the assertion falls inside a setup
window. A word taken at those edges is taken exactly once and is not offered
again. If your receiver is reset together with the block's link domain, hold
``lnk_tx_ready`` low from the assertion, or that word is lost to it. The
cycle-by-cycle behaviour is in the Vostok-DCV interface specification, section
Host link, Handshake.

Any domain may be reset, and the acquisition clock stopped, while ``clk_link``
is held. The link run control takes the resets and the acquisition stop on the
free-running ``clk_link``, so a run in progress ends with the cause once the
link clock runs again. The minimum lengths count cycles of the free-running
clocks.


Scan
====

The block has eight scan chains, each inside one domain, so no lockup latches
are needed. Every chain ends on a flip-flop that a reset clears, so
``scan_out`` is known after reset in the functional mode too.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Chain
     - Clock
     - Flip-flops
     - Contents
   * - 0 to 4
     - ``clk_core``
     - 1,137 or 1,138 each
     - the core domain, split by location
   * - 5
     - ``clk_acq``
     - 980
     - the acquisition domain
   * - 6
     - ``clk_gate``
     - 80
     - the gate domain
   * - 7
     - ``clk_link``
     - 952
     - the link domain

To shift, hold ``test_mode`` at 1 and ``scan_en`` at 1, and drive all four
clock ports at 25 MHz (40 ns). ``test_mode`` holds every synchronized reset
inactive and opens every root clock gate and every register clock gate, so
every scan flip-flop gets every shift edge and each chain keeps its domain
and order. The register gates stay open in capture too, so scan patterns
cannot test their enables (Vostok-DCV specification, section Known
limits). You must also hold all five reset
ports high during shift. The reset synchronizers are on the chains and are
cleared by the raw reset, which ``test_mode`` does not mask, so a reset held
low breaks the chain that holds them. In the functional mode ``test_mode`` and
``scan_en`` must be 0.


Port budgets
============

The budgets below are what the block's constraints leave to the chip, as
external input or output delay. The ingest, host link and scan budgets count
from the mean arrival of the clock at the block's registers, so the block's
insertion delay is not charged to them. Time your side from the same point,
which the Liberty views contain. The gate outputs go to pads, so their budget
counts from the clock at the block's ``clk_gate`` pin, and the block's
insertion delay is part of the 11.25 ns it keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - Ports
     - Clock
     - Budget outside the block
     - Counted from
   * - ``ing_data``, ``ing_valid``, ``ing_last`` (in)
     - ``clk_acq``
     - 5.0 ns (40%), hold 0 ns
     - the mean arrival of ``clk_acq`` at the block's registers
   * - ``lnk_rx_data``, ``lnk_rx_valid``, ``lnk_tx_ready`` (in)
     - ``clk_link``
     - 9.0 ns (45%), hold 0 ns
     - the mean arrival of ``clk_link`` at the block's registers
   * - ``lnk_rx_ready``, ``lnk_tx_data``, ``lnk_tx_valid`` (out)
     - ``clk_link``
     - 9.0 ns (45%), hold 0 ns
     - the mean arrival of ``clk_link`` at the block's registers
   * - ``gate_open``, ``gate_extract`` (out)
     - ``clk_gate``
     - 13.75 ns (55%), hold 0 ns
     - ``clk_gate`` at the block's pin
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, shift mode
     - the chain's clock at 40 ns
     - 16.0 ns (40%), hold 0 ns
     - the mean arrival of the chain's clock at its registers
   * - resets, ``stop_req_*`` (in)
     - none
     - the block's path is held to 8.51 ns, no hold check
     - the pin
   * - ``stop_ack_*``, ``core_busy`` (out)
     - none
     - the block's path is held to 8.51 ns, no hold check
     - the pin

In the functional mode ``scan_in`` and ``scan_out`` carry only the 8.51 ns
bound of an asynchronous port. The constraints take every input as driven by
an ``sg13g2_buf_4`` and every output as loaded with 20 fF, and 50 fF on the
gate outputs. A heavier load or a weaker driver uses up part of your budget.
Setup uncertainty is 3% of each period, hold uncertainty 50 ps, and the
corners carry a 5% derate on cells and nets. The constraints are in
``constraints/`` by mode (``func.sdc``, ``shift.sdc``) with a common part
(``shared.sdc``).


Views
=====

``make views`` builds the hand-off views into ``build/views``. It depends on
the timing ECO, so from a clean checkout it runs the whole flow first, which
takes hours. Every view comes from the ECO's routed database, and the
parasitics come from the sign-off command's own extraction of it
(``signoff run ... --only parasitics``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - How it is made
   * - GDS
     - ``vostok_dcv.gds``
     - the flow's stream-out of the ECO database, with the kit's cell and
       SRAM layouts merged in
   * - LEF
     - ``vostok_dcv.lef``
     - ``scripts/write_lef.tcl``: OpenROAD's abstract with every used layer
       blocked, each blockage cut to the two rectangles of the L, and an
       ``OVERLAP`` polygon of the L
   * - Liberty
     - ``vostok_dcv_<mode>_<corner>.lib``, six files
     - ``scripts/write_views.tcl``: a timing model of the routed block in
       ``func`` and in ``shift`` at each corner, in a session of its own with
       that corner's Liberty and extraction, the mode's constraints and
       propagated clocks
   * - netlist
     - ``vostok_dcv.v``
     - the ECO's final Verilog netlist, with scan
   * - SPEF
     - ``vostok_dcv_<corner>.spef``, three files
     - the sign-off command's extraction at each corner
   * - SDC
     - ``vostok_dcv_func.sdc``, ``vostok_dcv_shift.sdc``
     - ``scripts/write_view_sdc.tcl``: each mode's constraints as
       ``write_sdc`` gives them on the routed database with all three corners
       loaded, every budget resolved to its reference pin

The corners pair Liberty and extraction as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Corner
     - Cell Liberty
     - SRAM Liberty
     - Extraction
   * - ``slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - maximum RC, ``slow_1p08V_125C.spef``
   * - ``typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal, ``typ_1p20V_25C.spef``
   * - ``fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - minimum RC, ``fast_1p32V_m40C.spef``

The kit has no SRAM Liberty at -40 C, so the fast views time the memories at
-55 C. Each Liberty view is written in its own session because a timing model
made with several corners loaded takes the slow corner's clock-to-output at
every corner. The views leave the driving cell off the clock ports, because
``write_timing_model`` would otherwise count its delay into every arc (0.27 ns
of clock-to-output at the slow corner on run r08). Your own clock tree drives
those pins.

The resolved SDC files read in any STA without the sign-off command's
procedures. ``make views`` times each of them in ``sta`` from the netlist and
SPEF above, at the slow and the fast corner, and fails unless its worst setup
and hold slack lie within 5 ps of the source constraints'. Note that a
resolved file fixes one reference pin for every corner, where the source picks
the pin again at each corner.

A copy of the LEF and of the six Liberty views is kept in ``views/``, written
by ``make views-commit``. Every sign-off run checks that it equals the views
that ``make views`` has just built in ``build/views``, so the committed copy is
that of the database that the run signs off. Take the views from ``views/``
or rebuild them, and take the GDS, netlist, SPEF and SDC from ``build/views``.

Views against the block
-----------------------

``make check-views`` compares every arc of the six Liberty views with the
routed block's own timing in OpenROAD. Each view is timed in a session of its
own, which reads the ECO database with the view's corner Liberty and the
extraction that the view was written from, and reads the mode's constraints as
``scripts/write_views.tcl`` does: clock ports undriven, clocks propagated, and
the port budgets, port loads and derates left out, as ``write_timing_model``
leaves them out. The views therefore carry no derate and no clock
uncertainty, and you apply your own to them.

Each input is timed against each clock from an arrival at time zero on that
clock, with the slew that the constraints' ``sg13g2_buf_4`` gives on the port
net (27 to 476 ps at the slow corner, 11 to 133 ps at the fast one), which is
the slew of the view's scalar checks. A setup or recovery arc is the latest
arrival at the check less the clock latency plus the setup time, and a hold
arc the clock latency less the earliest arrival plus the hold time. The view
writes a reset's recovery check as a setup arc, and the tables below name the
check that the block has. Each
output is timed from its launching clock edge at the port net's own load and
again at every table point above it, with the difference set on the port, and
the view's table is interpolated at the own load. The clock tree paths run
from each clock port to its register clock pins, and a pin's capacitance is
that of its port net. A view arc that the block lacks, a block path that the
view lacks, a view line that the check cannot read, or a missing view,
database or extraction fails the check. ``make check-views-planted`` moves one
setup arc of ``vostok_dcv_func_slow.lib`` by 0.1 ns and must fail on that arc
alone. A run of all six views takes about 18 minutes on 3 threads.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Arcs
     - Bar
     - Reason
   * - setup, recovery, hold, clock tree paths
     - 2 ps
     - The view prints them to 0.01 ps, and they are made from the same paths.
   * - clock to output
     - 2 ps plus a fifth of what the load adds over the port's own load
     - ``write_timing_model`` puts each table load straight on the port's
       driver, where the block has it behind the port net's resistance. The
       table misses that resistance times the load. On views written without
       the error below, that is at most 16% of the driver's own increase on
       ``core_busy`` at the fast corner, whose strong driver reaches 2.4 pF,
       and at most 7% on every other output. At the own load the table is
       interpolated between two points.
   * - output transition
     - 5 ps plus a fifth of what the load adds
     - As above, and the table gives the driver's slew, before the port net
       rounds the edge (4.4 ps on ``gate_extract`` at the slow corner).
   * - pin capacitance
     - 0.1 fF
     - The view prints it to 0.1 fF.

The views of the head are written with the output ports unloaded, and on run
r30 every arc of all six views is within its bar. Each output port's buffer
stands at its pin, so the port net that a view cannot model is short. Their
setup, recovery, hold and clock tree arcs agree with the block within 0.01 ps,
and clock to output within 83 ps of a bar of 268 ps (``core_busy`` at 2.4 pF,
functional mode, slow corner, ``make check-views``). The
figures below are from the release 1.0 database (commit 2c01a54, rebuilt
with ``make views``, whose Liberty views equal those in ``views/``), written
with the port loads on. The scalar arcs agree with the block in all six
views.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arcs
     - Views
     - Largest difference
   * - setup against ``clk_core``, ``clk_acq``, ``clk_gate``, ``clk_link``
     - all six
     - 0.00 ps
   * - recovery against ``clk_core``, ``clk_acq``, ``clk_gate``
     - all six
     - 0.00 ps
   * - hold against ``clk_acq``, ``clk_link``
     - all six
     - 0.01 ps
   * - hold against ``clk_core``, ``clk_gate``
     - ``shift``
     - 0.00 ps
   * - clock tree paths, max and min, each clock
     - all six
     - 0.01 ps
   * - pin capacitance
     - all six
     - 0.05 fF
   * - combinational
     - none in any view, and no input reaches an output in the block
     - none

The output arcs differ as follows, in ps. ``func`` and ``shift`` differ by at
most 0.01 ps, and the larger is given.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arcs
     - slow
     - typ
     - fast
   * - clock to output from ``clk_core``
     - 91.77
     - 59.08
     - 38.27
   * - clock to output from ``clk_acq``
     - 103.46
     - 65.39
     - 41.69
   * - clock to output from ``clk_gate``
     - 224.28
     - 144.80
     - 94.08
   * - clock to output from ``clk_link``
     - 92.10
     - 70.75
     - 72.77
   * - output transition from ``clk_core``
     - 25.67
     - 40.61
     - 37.06
   * - output transition from ``clk_acq``
     - 26.13
     - 19.25
     - 12.89
   * - output transition from ``clk_gate``
     - 40.40
     - 38.68
     - 35.65
   * - output transition from ``clk_link``
     - 111.15
     - 105.26
     - 100.43

The transitions lie within their bar. The clock-to-output arcs fail the
check, and this stays a listed miss until the views are rebuilt. Every table
point is later than the block by what the constraints' output load adds
there, 20 fF on most outputs and 50 fF on ``gate_open`` and ``gate_extract``.
At the port's own load that is 12.8 to 224 ps at the slow corner and 5.7 to
94 ps at the fast one. ``write_timing_model`` sets the port loads aside, but
OpenSTA keeps each port net's parasitics as it reduced them with the load at
the session's first timing. Written with the constraints' ``set_load``
passed over in that session, as the clock ports' driving cell already is,
the six views agree with the block to 0.01 ps at the own load and pass the
check. Note that the views give only the latest clock-to-output, which your
timer also takes for hold, so the release 1.0 arcs are pessimistic for your
setup checks and optimistic for your hold checks by the amounts above.


Known limits
============

These come from the Vostok-DCV specification, section Known limits. Plan
around them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - What to do
   * - Link reset on a taken word
     - See section Resets. A word taken at the two or three edges after
       ``rst_link_n`` falls is not offered again.
   * - Reset order at the crossing write stages and the receive parser
     - A beat torn by a domain reset, or a receive packet torn by a link
       reset, is cancelled only if the raw reset reaches the domain's
       assertion synchronizer no later than the domain's clears reach the
       first write stage or the parser's capture stage. Both paths are inside
       the block and start at the same pin, so this needs nothing from you.
       The constraints bound the first at 0.30 ns, delay cells hold the
       second back, and the own check ``check-reset-order`` times the order
       at both corners. Run r30 holds every order, the link's with 0.357 ns
       to spare at the fast corner.
   * - ``core_busy`` after an acquisition stop
     - See section The core rule.
   * - Source SDC needs the sign-off command
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` source
       ``/opt/signoff/sdc.tcl`` for its ``at_mean_arrival`` procedure, which
       refers each budget to the clock pin of the register nearest the
       domain's mean arrival. Read the resolved files from ``build/views``
       instead.
   * - IR drop and the chip grid
     - The 0.138% holds only for TopMetal2 straps at 150 um. See section
       Supply.


What was not checked
====================

* The Liberty views are compared with the block's timing in OpenROAD (section
  Views against the block), and not with the sign-off command's timing of the
  block. The clock-to-output arcs of release 1.0 fail that comparison, and
  the slow views of the head miss one output transition by 0.15 ps.
* The LEF has not been checked against the GDS by a chip-level placer or
  router.
* No timing was done at chip level, and the budgets above were not checked
  against your clock tree.
* The IR drop was computed only with the 150 um TopMetal2 straps described in
  section Supply, and not with the chip's own grid or its drop.
* Antenna ratios were read on the block's own GDS, by the sign-off command
  and by ``make check-antennas-gds``, which includes the metal and gates inside
  the SRAMs. The wires that the chip adds to the block's pins are not in that
  reading, so check the antennas of the port nets at chip level.
