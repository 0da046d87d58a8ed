Runs
====

Each row is one flow run that decided something. Slacks are at the slow corner for setup and at the fast
corner for hold, in ns, from ``scripts/report_placed_timing.tcl`` with placement parasitics and ideal
clocks unless the record says otherwise. Area is the standard-cell area after scan replacement, without
the 0.985 mm2 of SRAM. Overflow is the share of global-placement tiles that the placer's routability
estimate marks as overflowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - r01 first synthesis
     - 1845818, LANES = 32
     - detailed placement
     - -3.28
     - -81.5
     - not read
     - 18.5%
     - not routed
     - 1.195 mm2
   * - r02 sixteen lanes
     - f044ba4
     - detailed placement
     - -3.23
     - -80.4
     - -0.257
     - 18.5%
     - not routed
     - 0.867 mm2

   * - r03 registered transmit outputs
     - cc5d600
     - detailed placement
     - +0.73
     - 0
     - -0.256
     - 18.7%
     - not routed
     - 0.866 mm2
   * - r04 clock tree and global route
     - 74d875f
     - global route
     - +0.537
     - 0
     - +0.029
     - 0 (global route)
     - not routed
     - 1.025 mm2

Records
-------

* ``r01_first_synthesis.rst``: the cell count at 32 lanes and the choice of 16 lanes.
* ``r02_sixteen_lanes.rst``: the outline at 52%, placed timing per clock, and the transmit outputs.
* ``r03_transmit_registers.rst``: every clock and crossing bound met at placement.
* ``r04_clock_tree.rst``: scan chains, the clock tree, repair after it, and global routing.
* ``mutants.rst``: the mutant check, its survivors and the tests they got.
