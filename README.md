# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Placed layout: the L outline with the converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right](doc/images/layout.png)

The picture is the globally routed design of run r04 (commit 74d875f), drawn by `scripts/layout_picture.tcl`.

## Status

The block is **not signed off**. It has been taken through the clock tree and global routing: no detailed routing, GDS or whole sign-off run exists yet. The RTL is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.510 ns | +0.975 ns setup slack, ideal clocks, placement parasitics | r03 |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | +2.941, +8.893, +7.385 ns | r03 |
| Crossing bounds | set_max_delay 8.51 ns | +0.73 ns (worst, gate pattern into gate_open); the transmit outputs failed by 3.23 ns in r02 and are now registered | r03 |
| Setup and hold after the clock tree | both corners | core +0.537 ns setup, +0.029 ns hold at the fast corner, every clock met, placement parasitics | r04 |
| Recovery and removal | met on every reset | +4.104 ns recovery slow, +0.213 ns removal fast, ideal clocks | r03 |
| Size | 31,000 logic cells | 44,381 at 16 lanes (+43.2%), 65,339 at 32 | r01, r03 |
| Utilization over the L after scan replacement | 52% | 51.99% | r02 |
| Scan | eight chains, one domain each | 7,698 flip-flops on 8 chains, shift simulation not yet written | r04 |
| Global route | no overflow | 0 overflow, 3.996 m of wire | r04 |
| Outline | 1.3:1 box, notch 40% x 45% | 2,406.72 x 1,852.20 um, notch 962.88 x 835.38 um, L core 3.56 mm2 | r02 |
| Frame time | at most 296,100 core cycles | 242,140 | bench `workload`, cc5d600 |
| Frame cost ratio | at most 1.05 | 0.896 (242,140 / 270,336) | bench `workload` |
| Stop and restart latency | at most 6 cycles | 4 and 4 | bench `stops` |
| Skew and insertion delay | 0.6 ns and 2.7 ns per domain | skew 0.430 / 0.217 / 0.172 / 0.306 ns; insertion 3.155 ns on clk_core (missed), 1.681 / 1.582 / 2.084 ns elsewhere | r04 |
| Static IR drop | 3% per rail | not measured | |

Every figure names the run that gave it; the records are in `runs/`. Open items stand in `signoff/pending`.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python needs `numpy` and `pytest`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make model` | Tests of the Python reference model |
| `make bench` | The twelve testbench runs and the mutant check under `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/orfs` |
| `make check-floorplan` | Utilization over the L, notch, macros, pins, layers and scan against their targets |
| `make signoff` | Every stage and the whole sign-off run (not yet reached) |

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`.
