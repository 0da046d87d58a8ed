# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Routed layout: the L outline with the empty converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right, signal wiring over the logic and TopMetal1 wires crossing the frame store SRAMs](doc/images/layout.png)

The picture is the routed database after the timing ECO of run r19 (commit 62af31c), drawn by `scripts/layout_picture.tcl` (`make pictures`).

## Status

The block is **signed off**. The release run r19 was one `make signoff THREADS=8 RELEASE=--release` from a clean clone of commit 62af31c with an empty `build/`: synthesis, scan, the clock trees, routing, the timing ECO, the views, the whole `signoff run` under the release bars in both modes at the slow, typical and fast corners, and the own checks. It ended in `SIGNOFF PASS` with 31 checks passed and three not applicable (`frozen`, `levels` and `faults`, since the configuration freezes nothing, holds no hardened block and lists no fault), and every own check and planted case passed. `signoff/pending` is empty.

The RTL is frozen since commit cc5d600 except for run r10, which drives `lnk_tx_valid` from flip-flops for the crossing reset finding (design review case R7). The outline is frozen with it:

| Outline | Value |
|---|---|
| Bounding box | 2,406.72 x 1,852.20 um, 4.458 mm2 (aspect 1.299) |
| Converter notch, lower left | 962.88 x 835.38 um (40.0% x 45.1%), empty of rows, wires and supply |
| Core of the L (`L_CORE_AREA_UM2`) | 3.56 mm2, core margin 10 um |
| Utilization over the L after scan replacement | 51.97% (cells 0.866 mm2, SRAMs 0.985 mm2), `make check-floorplan`, run r19 |

The figures below are from run r19 (commit 62af31c, `make signoff`, slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V -40 C with minimum RC, 5% OCV), unless another run is named. SRAM timing comes from the kit's Liberty views at each corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.510 ns, 3% uncertainty | +0.179 ns (func, slow); +1.051 ns in shift | r19 |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | +0.452, +7.681, +7.125 ns (func, slow) | r19 |
| Hold, 50 ps uncertainty | every corner, both modes | +0.031 ns (fast, both modes) | r19 |
| Recovery and removal | every reset, both corners | met | r19 |
| Reset order at the crossing write stages | margin not negative | +0.196 ns (`rst_acq_n`, fast), `make check-reset-order` | r19 |
| Port budgets | ingest 5.0 ns, link 9.0 ns, gate 13.75 ns | met; port skew 0.158 ns | r19 |
| Slew, capacitance, fanout | Liberty and SDC limits | met, every port buffered | r19 |
| Skew and insertion delay | 0.6 ns and 2.7 ns per domain | skew 0.445 / 0.177 / 0.056 / 0.252 ns, insertion 2.622 / 1.436 / 1.185 / 1.688 ns (core/acq/gate/link), extracted, slow | r19, `make clock-tree-final` |
| Static IR drop | 3% per rail | 0.138% VDD, 0.100% VSS (1.66 mV) at 79.4 mW, fed at the chip's assumed TopMetal2 straps | r19 |
| DC current density | technology LEF limits | worst 25.7% of the limit, no wire or via over | r19, `make check-current-density` |
| DRC, LVS, antennas | kit decks, no waiver | clean; 0 router violations; DRC with 590 rules under the release bars, and with all 862 of the deck in r18 on the same database | r19, r18 |
| Size | 31,000 logic cells (the requirements' estimate) | 44,390 at 16 lanes, the planned size since the estimate was corrected (specification, section Size); 60,487 placed cells, 1.029 mm2 of cells | r19 |
| Utilization over the L after scan replacement | 52% | 51.97% | r19 |
| Scan | eight chains, one domain each | 7,699 flip-flops; every chain shifts in simulation | r19, `make scan-shift` |
| Four-state after reset | no control output unknown | none unknown for 10 us | r19, `make four-state` |
| Crossing reset structure (review case R7) | no violation | none, 1,909 crossing flip-flops | r19, `make check-crossing-resets` |
| Coverage | 90% lines and branches | 99.0% lines, 98.9% branches | r19 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%) | r19 |
| Frame time | at most 296,100 core cycles | 242,140 | bench `workload` |
| Frame cost ratio | at most 1.05 | 0.896 | bench `workload` |
| Stop and restart latency | at most 6 cycles | 4 and 4; 4 and 4 over 250 seeds | bench `stops`, r12 |
| Power | | 79.4 mW (clock 44.1 mW), typical corner, workload run | r19 |

Every figure names the run that gave it; the records are in `runs/`.

## Release 1.0

Release 1.0 is commit 62af31c. Its hand-off is what `make views` builds from that commit: the GDS, the LEF of the L, Liberty per mode and corner, the netlist, SPEF per corner and each mode's resolved SDC, with the LEF and the six Liberty views also committed in `views/`. The integration notes for the chip team are in `doc/integration.rst`.

Closed at the release: every sign-off check at its one level, `vostok_dcv`, under the release bars, every own check, the stop, restart and reset regression (250 seeds, run r12), and the committed views, which the run's `rebuilt` check found equal to the views it built. The run's figures matched the record of run r14 within the record check's bounds, and `runs/signoff.csv` now holds the record of run r18, a clean `make signoff RECORD=--record` whose databases equal r19's byte for byte. The sign-off command refuses `--record` and `--release` in one run, so the record and the release come from two runs.

Open at the release: nothing in `signoff/pending`. Not checked: layer density, and the inside of the kit's SRAMs, which DRC and LVS take as black boxes. One of 25,568 compare points of the RTL check rests on 20,000 random cycles rather than a proof. The known limits of the design are in the specification, section Known limits, and in the integration notes, which also list what was not checked. The requirements' 31,000 cells was an estimate, and the block has 44,390 logic cells at the lowest accepted lane count. The comparison of r19's figures with the target table of the closure is in `runs/r19_release_run.rst`.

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
| `make signoff` | Every stage, the ECO, the views, the whole sign-off run and the own checks (2 h 40 min on 8 threads in run r18); `RECORD=--record` writes `runs/signoff.csv`, and `RELEASE=--release` applies the release bars |
| `make pictures` | The layout picture and the frame store placement picture in `doc/images` |
| `make stops-regression SEEDS=50` | The stop, restart and reset regression over many seeds, outside CI |

The own checks are `clock-tree-final` (skew and insertion delay per domain), `scan-shift` (every chain), `four-state` (no control output unknown after reset), `check-crossing-resets` (design review case R7), `check-current-density` (the technology's DC limits, from the sign-off run's supply analysis), `check-reset-order` (design review case C4, the order of the reset at the crossing write stages at the slow and fast corners) and `check-floorplan` (utilization over the L, notch, macros, pins, layers, chains). Each fails when its input is missing, and each has a planted fault in `tests/cases/` that it is seen to catch.

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), the integration notes for the chip team, and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`, the own checks in `scripts/`.
