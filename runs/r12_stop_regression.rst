r12: stop regression
====================

The requirements make a stop regression part of the hand-off: each domain stopped, restarted and reset
at random points through a workload of under 50,000 cycles, with no beat lost or repeated and the worst
stop and restart latency reported. The bench's ``stops`` run does this once for one seed. This record
covers the run's new report of what it checked, the target that repeats it over many seeds, and the
reset cases added to the same run (commits 076816a and 5db917a, RTL unchanged since cc5d600).

.. code-block:: text

   make stops-regression SEEDS=50            seeds 1 to 50, 4 at a time, 59.7 s
   python3 scripts/stops_regression.py --seeds 200 --first 51 --build build/stops_regression_more

The target builds the bench with Verilator and the sign-off command's flags, the kit's SRAM models and
the project's model of the root clock gate cell, and starts every seed from a random state
(``+verilator+rand+reset+2``). ``stops`` now powers up with all five resets at their minimum lengths,
so each seed's power-up is one from a random start state.

What a seed reports
-------------------

.. code-block:: text

   275.280 us  stop regression workload took 32143 core cycles
   275.280 us  crossing acq to core: 1046 extraction beats, 252 of them in 1 frames checked bin by bin, 9 dropped and counted, 4 frames discarded
   275.280 us  crossing core to link: 2020 spectrum beats (headers and data words) checked word by word, 5 frame events read back in status
   275.280 us  host port: 2346 words taken from lnk_tx_data and checked, 322 of them in 14 status packets, 40 words given on lnk_rx_data
   275.280 us  event gate stop: frame 2 (discarded), during a spectrum packet
   275.280 us  event core stop: frame 2 (discarded), during a spectrum packet
   275.280 us  event link stop: frame 0 (checked)
   275.280 us  event link reset: frame 1 (discarded), during a spectrum packet
   275.280 us  latency core: stop 4 cycles, restart 4 cycles
   275.280 us  latency acq: stop 4 cycles, restart 4 cycles
   275.280 us  latency gate: stop 4 cycles, restart 4 cycles
   275.280 us  latency link: stop 4 cycles, restart 4 cycles

(seed 1). An extraction beat is checked when its frame's four spectra are compared word by word with
the model at one iteration and a gain near 1, where one count lost, repeated or moved to another bin
changes a word. A dropped extraction must be skipped by the drop count, or every later bin of the frame
moves. A spectrum beat (header or data word through the transmit crossing) is checked word by word and
in order. Frame events are read back through status counters, ``frames_completed`` always against the
frames received and ``frames_discarded`` wherever the run end lies away from a frame boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``stops``
     - Before (commit a4692e0)
     - After
   * - Power-up
     - ``rst_por_n`` low 300 to 400 ns
     - all five resets at their minimum lengths
   * - Latency report
     - worst over all domains
     - worst of each domain, and the worst over all
   * - Beats and words
     - transmit words in total
     - per crossing and at the host port, as above
   * - Where the stops fell
     - not reported
     - frame and transmit state of each event
   * - Reset cases through crossing transfers
     - none
     - 108, then one whole frame against the model
   * - Run time in the bench
     - 0.24 s (263 us simulated)
     - 2.2 s (about 2.1 ms simulated)

Result
------

Every seed passed, in both runs. No seed failed, so the record has no miss.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Seeds 1 to 50
     - Seeds 51 to 250
   * - Seeds passed
     - 50 of 50
     - 200 of 200
   * - Worst stop latency, core, acq, gate, link
     - 4, 4, 4, 4 cycles
     - 4, 4, 4, 4 cycles
   * - Worst restart latency, core, acq, gate, link
     - 4, 4, 4, 4 cycles
     - 4, 4, 4, 4 cycles
   * - Workload
     - 27,097 to 34,696 core cycles
     - 25,490 to 34,148 core cycles
   * - Extraction beats (acquisition to core)
     - 48,579
     - 192,398
   * - of them in frames checked bin by bin
     - 12,600
     - 50,400
   * - dropped and counted
     - 798
     - 3,348
   * - Spectrum beats checked (core to link)
     - 101,000
     - 404,000
   * - Frame events read back in status
     - 264
     - 1,059
   * - Words taken from ``lnk_tx_data`` and checked
     - 117,162
     - 468,993
   * - Words given on ``lnk_rx_data``
     - 1,982
     - 7,974

Every latency was 4 cycles, the figure of the specification's handshake table. The fifth cycle that a
request changing in the first synchronizer flop's setup window can take does not occur in a simulation
without delays. The bound is 6.

Each seed of seeds 1 to 50:

.. code-block:: text

   seed  core cycles  acq-to-core beats  checked  dropped  core-to-link beats  lnk_tx words  lnk_rx words
      1        32143               1046      252        9                2020          2346            40
      2        31671               1094      252       10                2020          2346            41
      3        28679                831      252       13                2020          2323            38
      4        31215               1048      252       24                2020          2346            39
      5        32571                993      252       14                2020          2346            40
      6        27483                810      252       18                2020          2392            43
      7        29525                982      252       19                2020          2392            42
      8        28155                861      252        7                2020          2369            40
      9        31241                940      252       13                2020          2346            39
     10        31697               1086      252       15                2020          2346            41
     11        29436                958      252       14                2020          2323            41
     12        30427               1023      252       16                2020          2369            42
     13        28642                853      252       13                2020          2346            38
     14        32294                953      252        8                2020          2323            37
     15        31189                951      252       18                2020          2346            39
     16        31528               1023      252        9                2020          2369            40
     17        29098                846      252       15                2020          2346            39
     18        30115                951      252       22                2020          2346            40
     19        31763               1009      252       15                2020          2346            39
     20        32395               1031      252       14                2020          2346            38
     21        30822                984      252       22                2020          2346            40
     22        30402               1027      252        9                2020          2323            39
     23        32080                995      252       22                2020          2346            38
     24        30486                876      252       23                2020          2323            38
     25        33145               1145      252        8                2020          2369            41
     26        31363               1013      252       22                2020          2323            40
     27        28044                922      252       12                2020          2323            41
     28        32609               1111      252       21                2020          2323            39
     29        34696               1190      252       17                2020          2323            41
     30        32760               1059      252       18                2020          2323            38
     31        28094                938      252       15                2020          2346            44
     32        27354                838      252       15                2020          2323            40
     33        27097                757      252       22                2020          2300            36
     34        31175                994      252       12                2020          2346            39
     35        29835                874      252       24                2020          2369            40
     36        33100               1051      252       11                2020          2369            39
     37        28550                810      252       22                2020          2323            39
     38        31500                951      252       14                2020          2346            39
     39        30550               1021      252       26                2020          2346            41
     40        31958               1023      252       18                2020          2346            37
     41        30531                922      252       18                2020          2369            40
     42        29861                959      252        9                2020          2369            42
     43        31187                992      252       21                2020          2323            38
     44        28364                937      252       12                2020          2346            40
     45        30529                946      252       15                2020          2323            39
     46        31993               1014      252       18                2020          2323            41
     47        30294                932      252       16                2020          2323            37
     48        33190               1065      252       12                2020          2346            39
     49        31319               1049      252       15                2020          2346            41
     50        29516                895      252       23                2020          2346            40

Where the stops fell
--------------------

In every seed one frame was checked bin by bin (252 of about 970 extraction beats). At one iteration and
16 lanes a frame's deconvolution takes about 17,400 core cycles against a frame of 5,900, so the frames
that close meanwhile are discarded as overruns. A frame long enough to avoid the overruns would leave
no room for a second checked frame under 50,000 cycles. A stop that falls in a discarded frame is seen at the extraction crossing only
through the drop count, but most of those fall while the checked frame's spectra are in flight, where
the transmit crossing is checked word by word.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Event
     - In the checked frame (seeds 1 to 50, 51 to 250)
     - During a spectrum packet (seeds 1 to 50, 51 to 250)
   * - gate stop
     - 15, 48
     - 35, 148
   * - core stop
     - 13, 72
     - 36, 126
   * - link stop
     - 16, 55
     - 34, 134
   * - link reset
     - 14, 60
     - 33, 136

Reset cases added
-----------------

The reset requirement is mapped case by case in the Vostok-DCV specification, section Reset cases.
``min_resets`` already stepped resets through the extraction push and pop and the transmit pop, but put
core resets against transmit pushes at three random points only, and run-start resets at six random
cycles. The bench has its twelve runs, so the missing cases run in ``stops`` after the regression's
workload: 16 core resets stepped by 9.4 ns through transmit pushes, 8 core and link resets together
through the same steps, 12 acquisition and core resets together stepped by 7 ns through an extraction's
push and pop, and 72 core, acquisition and gate resets in each of the first 24 link cycles of a run start.
All passed in every seed.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 120 s
           lines 98.995 % (1084 of 1095), branches 98.913 % (455 of 460)
   PASS  mutants      2 of 2 items passed, 549 s
           all 28 of 30 caught, control 16 of 20 caught
   SIGNOFF PARTIAL vostok_dcv (not signed off): 4 passed

(``signoff run signoff/vostok_dcv.toml --only lock,design,bench,coverage,mutants -j 4``). Coverage and
mutants read as before. The survivors are 22, 29, 99, 100, 102 and 107. The bench's runs together took
30.4 s of simulation against 22.2 s before, inside the 40 s budget. ``stops`` accounts for 2.2 s of
it, and the other runs were slower than before on a busier machine.

Planted case
------------

``make stops-regression-planted`` runs four seeds on a copy of ``cdc_fifo`` whose full flag leaves out
the two staged write beats (``tests/cases/stops_full_flag.sed``). Every seed failed, so the target
passed:

.. code-block:: text

   seed 1: FAIL 167.200 us  ERROR frame 0 pair 0: 61 of 504 words differ from the model, first word 4 (bin 2 channel 0): got 0x004eea3b, expected 0x004f5efb
   STOPS REGRESSION FAIL: 4 of 4 seeds failed

What was not checked
--------------------

* The power-up from a random start state ran on the RTL only. The sign-off command's gate-level runs
  (``gatesim``, three random starts and all ones on both netlists) were not run on this bench.
* Mutant 102, the extraction FIFO's write cancel stuck at 1, still survives. The cancel acts only on a
  beat that a reset tears inside a setup window, which a simulation without delays does not reach.
* A stop that falls in a frame discarded as an overrun is not checked bin by bin, as above.
