# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Routed layout: the L outline with the empty converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right, signal wiring over the logic and TopMetal1 wires crossing the frame store SRAMs](doc/images/layout.png)

The picture is the routed database after the timing ECO of run r08 (commit b8305ec), drawn by `scripts/layout_picture.tcl`.

## Status

The block is **not signed off**. The first full pass (run r08) went from synthesis through scan, the clock trees, routing, the timing ECO and GDS, and one whole `signoff run` judged it in both modes at the slow, typical and fast corners: `SIGNOFF FAIL`, 27 checks passed (DRC and LVS clean, gatesim, equivalence, crossings, power, IR drop among them), and three failed (`record` only because `runs/signoff.csv` had no row yet; it was then written from this run with `--record`). Setup and hold in the functional mode are met at every corner. What is still open stands in `signoff/pending`:

- 19 pins over their slew limit and 14 SRAM outputs over 64 fF in the frame store, and 11 input ports without a buffer (`electrical`);
- one shift-mode hold miss of 0.034 ns at the fast corner, on the unbuffered `scan_in[0]` (`slack`);
- the size target (44,381 logic cells against 31,000), the project's own check.

Run r10 changed the RTL of the link transmit valid, so that the crossing reset check finds no flip-flop against its rule. The flow from the floorplan on has not been run on that RTL yet, so the layout of r08 is older than the RTL.

A second ECO that buffers the violating nets on the routed database (run r09) mended most of the electrical misses but left three shorts, so it was not kept.

The RTL is **frozen** as it stands since commit cc5d600, the last commit that changed `rtl/`. From now on an RTL change needs a reason from a report, a review or a failing test, and is recorded in `runs/`. The outline is frozen with it:

| Outline | Value |
|---|---|
| Bounding box | 2,406.72 x 1,852.20 um, 4.458 mm2 (aspect 1.299) |
| Converter notch, lower left | 962.88 x 835.38 um (40.0% x 45.1%), empty of rows, wires and supply |
| Core of the L (`L_CORE_AREA_UM2`) | 3.56 mm2, core margin 10 um |
| Utilization over the L after scan replacement | 51.97% (cells 0.866 mm2, SRAMs 0.985 mm2), `make check-floorplan`, run r08 |

The figures below are from run r08 (commits b8305ec and 8e0755a, `signoff run signoff/vostok_dcv.toml -D work=build/r08`, slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V -40 C with minimum RC, 5% OCV), unless another run is named. SRAM timing comes from the kit's Liberty views at each corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.510 ns, 3% uncertainty | +0.092 ns (func, slow); +0.762 ns in shift | r08 |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | met; +0.092 ns is the worst setup slack over all four clocks | r08 |
| Hold, 50 ps uncertainty | both corners | func: +0.016 ns fast, +0.116 ns slow; shift: **-0.034 ns fast** (scan_in[0]) | r08 |
| Recovery and removal | every reset, both corners | met (no miss in any mode or corner) | r08 |
| Port budgets | ingest 5.0 ns, link 9.0 ns, gate 13.75 ns | met; port skew 0.223 ns | r08 |
| Slew, capacitance, fanout | Liberty and SDC limits | **19 slew pins, 14 capacitance pins, 11 unbuffered inputs** | r08 |
| Skew and insertion delay | 0.6 ns and 2.7 ns per domain | skew 0.405 / 0.191 / 0.072 / 0.262 ns, insertion 2.569 / 1.418 / 1.202 / 1.717 ns (core/acq/gate/link), extracted, slow | r08, `make clock-tree-final` |
| Static IR drop | 3% per rail | 0.179% (2.15 mV) at 79.3 mW, fed at the chip's assumed TopMetal2 straps | r08 |
| DC current density | technology LEF limits | worst 25.1% of the limit (Metal1 pin piece), no wire or via over | r08, `make check-current-density` |
| DRC, LVS, antennas | kit decks, no waiver | clean; 0 router violations | r08 |
| Size | 31,000 logic cells | **44,381** at 16 lanes (+43.2%); 60,481 placed cells, 1.029 mm2 of cells | r03, r08 |
| Utilization over the L after scan replacement | 52% | 51.97% | r08 |
| Scan | eight chains, one domain each | 7,698 flip-flops; every chain shifts in simulation | r08, `make scan-shift` |
| Four-state after reset | no control output unknown | none unknown for 10 us | r08, `make four-state` |
| Crossing reset structure (review case R7) | no violation | none, on the synthesized netlist | r10, `make check-crossing-resets` |
| Coverage | 90% lines and branches | 99.0% lines, 98.9% branches | r08 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 (85%) | r10 |
| Frame time | at most 296,100 core cycles | 242,140 | bench `workload` |
| Frame cost ratio | at most 1.05 | 0.896 | bench `workload` |
| Stop and restart latency | at most 6 cycles | 4 and 4 | bench `stops` |
| Power | | 79.3 mW (clock 44.0 mW), typical corner, workload run | r08 |

Every figure names the run that gave it; the records are in `runs/`. Open items stand in `signoff/pending`.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python needs `numpy` and `pytest`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check and the planted crossing reset case |
| `make model` | Tests of the Python reference model |
| `make bench` | The twelve testbench runs, coverage and the mutant check under `signoff` |
| `make synth` ... `make finish` | Flow stages into `build/orfs` (`WORK=` moves it) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` |
| `make views` | Hand-off views in `build/views`: GDS, LEF of the L, Liberty per mode (`func`, `shift`) and corner (slow, fast, typ), netlist, SPEF per corner from the sign-off command's extraction, and each mode's SDC resolved on the routed database and timed against its source |
| `make views-commit` | Copies the LEF and the six Liberty views from `build/views` into `views/`, for the database that is signed off |
| `make own-checks` | The project's own checks on the routed design and their planted faults |
| `make signoff` | Every stage, the ECO, the views, the whole sign-off run and the own checks (about three hours on 4 threads) |

The own checks are `clock-tree-final` (skew and insertion delay per domain), `scan-shift` (every chain), `four-state` (no control output unknown after reset), `check-crossing-resets` (design review case R7), `check-current-density` (the technology's DC limits, from the sign-off run's supply analysis) and `check-floorplan` (utilization over the L, notch, macros, pins, layers, chains). Each fails when its input is missing, and each has a planted fault in `tests/cases/` that it is seen to catch.

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), the integration notes for the chip team, and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`, the own checks in `scripts/`.
