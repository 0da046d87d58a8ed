r10: link transmit valid from flip-flops
=======================================

The crossing reset check (``make check-crossing-resets``) found one flip-flop against its rule on every
netlist since r06, and it is design review case R7 on the transmit port. ``lnk_tx_valid`` was
``full_q & clk_en & rst_n``. Both ``rst_n`` (the link reset replica) and ``clk_en`` (the link stop
controller's enable, which the link reset sets) change as soon as ``rst_link_n`` falls, and ``full_q``,
which only the power-on reset clears, samples ``accept = lnk_tx_valid & lnk_tx_ready``. A link reset in
the setup window of an edge on which the host takes a word could therefore leave that word sent twice or
not at all. Synthesis of commit a4692e0 with ``make synth WORK=build/orfs_before THREADS=4``, then the
check:

.. code-block:: text

   VIOLATION u_link.u_tx_framer.full_q$_DFF_PN0_ (cleared by rst_por_n only) has 2 sources that rst_link_n clears asynchronously
       source u_rst_link.g_replica[0].replica_n$_DFF_PN0_
       source u_stop_link.clk_en$_DFF_PN1_
   CROSSING RESETS FAIL: 1 violation in 4 domain resets, 1909 crossing flip-flops checked (10.4 s)

The RTL was changed for this finding alone (commit a77db46):

* ``link_tx_framer`` drives ``lnk_tx_valid = full_q & port_en & rst_assert_n`` and has no ``rst_n``
  input. The link reset reaches the offer through its assertion synchronizer, as at the crossing write
  stages, so the valid falls after the second ``clk_link`` edge after the assertion (the third if it
  falls in a setup window).
* ``clock_stop_ctrl`` has a ``port_en`` output, a flip-flop without clear that takes ``!stop_sync`` like
  the enable, and a separate clear ``request_rst_n`` for its request synchronizer. The link instance
  clears that synchronizer with the power-on reset only, so the link reset never moves the mask's
  input between edges. The other three domains connect their own reset to it and do not use
  ``port_en``, so they are unchanged.

A word taken in those two cycles leaves the output register as at any other edge. The register, the
framer's packet state and the transmit FIFO's read side are cleared only by the power-on reset, so the
port still accepts nothing while the logic behind it is in reset. ``lnk_rx_ready`` is unchanged,
because the parser behind it is cleared by the link reset.

The testbench's ``min_resets`` run got a sweep (commit 609f964): 40 link resets at 0.5 ns steps from
9.5 ns before to 10 ns after an edge that takes a word, with ``lnk_tx_ready`` high. During the sweep the
host takes the port 1 ns ahead of each edge, as a host flop with set-up would, and the spectrum is
checked word by word against the model. The bench's reset rule now allows ``lnk_tx_valid`` up to the
second edge after ``rst_link_n`` falls. The same bench against the framer, link top, stop controller and
top of a4692e0:

.. code-block:: text

   367.779 us  R7: rst_link_n fell -1.0 ns from an edge that takes a word, 1 word(s) taken in reset
   368.039 us  R7: rst_link_n fell -0.5 ns from an edge that takes a word, 1 word(s) taken in reset
   389.820 us  ERROR frame 0 pair 0: 324 of 504 words differ from the model, first word 180 (bin 90 channel 0): got 0x00750298, expected 0x0048deda
   BENCH FAIL min_resets: frame 0 pair 0: 324 of 504 words differ from the model, ...

and on the new RTL:

.. code-block:: text

   376.000 us  R7: 40 link reset phases, 20 words taken while rst_link_n was low
   BENCH PASS

``signoff run signoff/vostok_dcv.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff_bench`` passed bench (18 of 18), coverage and mutants. Synthesis of the new RTL with
``make synth WORK=build/orfs THREADS=4``, then the check and its planted case:

.. code-block:: text

     domain rst_link_n on port clk_link
       reset tree flip-flops                          3
       cleared by it, A(R)                           11
       outside A(R) on its clock, with a clear      807
       outside A(R) on its clock, without clear     137
       crossing flip-flops checked                  770
       violations                                     0
   CROSSING RESETS PASS: 4 domain resets, 1909 crossing flip-flops checked (14.2 s)

   make check-crossing-resets-planted
   CROSSING RESETS PASS: 1 domain reset, 5 crossing flip-flops checked (0.4 s)
   CROSSING RESETS FAIL: 5 violations in 1 domain reset, 5 crossing flip-flops checked (0.4 s)

The two flip-flops of the link stop request synchronizer have left the link reset's set, and
``port_q`` has joined those without clear. The ``crossing_resets`` row is taken off the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - a4692e0
     - this change
   * - ``min_resets`` phase sweep
     - fails, 2 words sent twice
     - passes, 20 words taken in reset, each once
   * - crossing reset violations
     - 1 (``full_q``)
     - 0
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - line and branch coverage
     - 99.0%, 98.9%
     - 99.0%, 98.9%
   * - runs' simulation time
     - not measured
     - 31.3 s

Not checked: the floorplan to sign-off flow was not run on this RTL, so the layout and its netlist are
older than the RTL and the sign-off command's equiv and rtl checks will fail until it is. Timing of the
new output path, gate-level simulation, the crossings check on the final netlist, scan-shift and
four-state were not run. The testbench has zero delay, so the sweep shows the order of the handshake
and not metastability. A link reset while a link stop is requested, whose release now clears the enable
at the next edge, has no testbench case.

Review
------

The changed handshake was then reviewed by someone given only the requirements, the RTL change and the
interface text, with the task of breaking it. A directed testbench of the real reset synchronizers,
stop controller, clock gate, transmit FIFO and framer ran 22 seeds of 3,000 random actions each (link
resets of 80 to 179 ns, pulses of 0.3 to 40 ns, back-to-back resets, stops and restarts with and
without a reset, power-on resets) against a host that toggles ``lnk_tx_ready`` up to three times a
cycle and samples 1 ns ahead of the edge. Every word reached the host once and in order. With the old
mask put back, one seed gave 709 repeated or out-of-order words.

No RTL fault was shown. Three faults of the interface text were, and are corrected: a link stop request
that is still high after a link reset is taken two cycles later, not four; with such a request the
transmit mask stays low while ``lnk_rx_ready`` can take one word; and the release order of the
transmit offer and ``lnk_rx_ready`` can differ by up to two edges. The review also reasoned, without a
simulation, that a link reset asserted while ``clk_link`` is held can set the clock enable next to the
clock gate latch's closing and pass a short pulse to state that survives the reset. This was so before
the change as well, and it now stands in the specification's Known limits.
