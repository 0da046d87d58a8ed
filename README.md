# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Routed layout: the L outline with the empty converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right, signal wiring over the logic and TopMetal1 wires crossing the frame store SRAMs](doc/images/layout.png)

The picture is the routed database after the timing ECO of run r14 (commit 28fc3b2), drawn by `scripts/layout_picture.tcl` (`make pictures`).

## Status

The block is **not signed off**. The closing run r14 was one `make signoff THREADS=8 RECORD=--record` from a clean clone of commit 28fc3b2 with an empty `build/`: synthesis, scan, the clock trees, routing, the timing ECO, the views, the whole `signoff run` in both modes at the slow, typical and fast corners, and the own checks. It ended in `SIGNOFF FAIL` with 27 checks passed, DRC (kit deck) and LVS clean among them, and every own check passed. Two checks did not pass:

- `electrical` (open, in `signoff/pending`): 20 pins over their slew limit, the worst 3.736 ns against 2.507 ns on one of the frame store's four per-memory enable nets, ten SRAM inputs between 0.62 and 0.82 ns against 0.595 ns, and one buffer output at 318.7 fF against 300 fF. Every SRAM output is within 64 fF and every port has its buffer.
- `slack`: every timing item passed in both modes at all three corners (setup +0.050 ns, hold +0.032 ns), and the check failed only because `signoff/pending` still held the row of r08's shift hold miss, which this run had mended. The row is gone.

A new ECO session that buffers each extracted slew or capacitance violator after its driver cleared all of them on r14's database (run r15), but in the second closing run (r16) the 16 short nets between the drivers and their buffers were left unrouted, so r16 stopped before its sign-off run. It also buffered one clock leaf net, which it must not. The flow at this commit still has that session; moving its cells inside the functional session's incremental window (commit 5847d41) routed 14 of the 16 nets on r16's database, and the next version must insert the buffers inside that window and leave clock nets alone.

The RTL is frozen since commit cc5d600 except for run r10, which drives `lnk_tx_valid` from flip-flops for the crossing reset finding (design review case R7). The outline is frozen with it:

| Outline | Value |
|---|---|
| Bounding box | 2,406.72 x 1,852.20 um, 4.458 mm2 (aspect 1.299) |
| Converter notch, lower left | 962.88 x 835.38 um (40.0% x 45.1%), empty of rows, wires and supply |
| Core of the L (`L_CORE_AREA_UM2`) | 3.56 mm2, core margin 10 um |
| Utilization over the L after scan replacement | 51.97% (cells 0.866 mm2, SRAMs 0.985 mm2), `make check-floorplan`, run r14 |

The figures below are from run r14 (commit 28fc3b2, `make signoff`, slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V -40 C with minimum RC, 5% OCV), unless another run is named. SRAM timing comes from the kit's Liberty views at each corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.510 ns, 3% uncertainty | +0.050 ns (func, slow); +1.051 ns in shift | r14 |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | +0.453, +7.682, +7.125 ns (func, slow) | r14 |
| Hold, 50 ps uncertainty | every corner, both modes | +0.032 ns (fast, both modes) | r14 |
| Recovery and removal | every reset, both corners | met | r14 |
| Reset order at the crossing write stages | margin not negative | +0.196 ns (`rst_acq_n`, fast), `make check-reset-order` | r14 |
| Port budgets | ingest 5.0 ns, link 9.0 ns, gate 13.75 ns | met; port skew 0.158 ns | r14 |
| Slew, capacitance, fanout | Liberty and SDC limits | **20 slew pins, 1 capacitance pin**; every port buffered | r14 |
| Skew and insertion delay | 0.6 ns and 2.7 ns per domain | skew 0.431 / 0.177 / 0.056 / 0.252 ns, insertion 2.608 / 1.436 / 1.185 / 1.688 ns (core/acq/gate/link), extracted, slow | r14, `make clock-tree-final` |
| Static IR drop | 3% per rail | 0.122% VDD, 0.099% VSS (1.46 mV) at 79.4 mW, fed at the chip's assumed TopMetal2 straps | r14 |
| DC current density | technology LEF limits | worst 21.6% of the limit, no wire or via over | r14, `make check-current-density` |
| DRC, LVS, antennas | kit decks, no waiver | clean; 0 router violations | r14 |
| Size | 31,000 logic cells (the requirements' estimate) | 44,390 at 16 lanes, the planned size since the estimate was corrected (specification, section Size); 60,443 placed cells, 1.028 mm2 of cells | r14 |
| Utilization over the L after scan replacement | 52% | 51.97% | r14 |
| Scan | eight chains, one domain each | 7,699 flip-flops; every chain shifts in simulation | r14, `make scan-shift` |
| Four-state after reset | no control output unknown | none unknown for 10 us | r14, `make four-state` |
| Crossing reset structure (review case R7) | no violation | none, 1,909 crossing flip-flops | r14, `make check-crossing-resets` |
| Coverage | 90% lines and branches | 99.0% lines, 98.9% branches | r14 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%) | r14 |
| Frame time | at most 296,100 core cycles | 242,140 | bench `workload` |
| Frame cost ratio | at most 1.05 | 0.896 | bench `workload` |
| Stop and restart latency | at most 6 cycles | 4 and 4; 4 and 4 over 250 seeds | bench `stops`, r12 |
| Power | | 79.4 mW (clock 44.1 mW), typical corner, workload run | r14 |

Every figure names the run that gave it; the records are in `runs/`. Open items stand in `signoff/pending`.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python needs `numpy` and `pytest`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check and the planted crossing reset case |
| `make model` | Tests of the Python reference model |
| `make bench` | The twelve testbench runs, coverage and the mutant check under `signoff` |
| `make synth` ... `make finish` | Flow stages into `build/orfs` (`WORK=` moves it) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco`: shift hold, then the extracted slew and capacitance violators, then the functional repair and routing, each on the sign-off command's extraction |
| `make views` | Hand-off views in `build/views`: GDS, LEF of the L, Liberty per mode (`func`, `shift`) and corner (slow, fast, typ), netlist, SPEF per corner from the sign-off command's extraction, and each mode's SDC resolved on the routed database and timed against its source |
| `make views-commit` | Copies the LEF and the six Liberty views from `build/views` into `views/`, for the database that is signed off |
| `make own-checks` | The project's own checks on the routed design and their planted faults |
| `make signoff` | Every stage, the ECO, the views, the whole sign-off run and the own checks (2 h 21 min on 8 threads in run r14); `RECORD=--record` writes `runs/signoff.csv` |
| `make pictures` | The layout picture and the frame store placement picture in `doc/images` |
| `make stops-regression SEEDS=50` | The stop, restart and reset regression over many seeds, outside CI |

The own checks are `clock-tree-final` (skew and insertion delay per domain), `scan-shift` (every chain), `four-state` (no control output unknown after reset), `check-crossing-resets` (design review case R7), `check-current-density` (the technology's DC limits, from the sign-off run's supply analysis), `check-reset-order` (design review case C4, the order of the reset at the crossing write stages at the slow and fast corners) and `check-floorplan` (utilization over the L, notch, macros, pins, layers, chains). Each fails when its input is missing, and each has a planted fault in `tests/cases/` that it is seen to catch.

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), the integration notes for the chip team, and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`, the own checks in `scripts/`.
