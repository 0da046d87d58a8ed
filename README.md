# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Routed layout: the L outline with the empty converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right, signal wiring over the logic and TopMetal1 wires crossing the frame store SRAMs](doc/images/layout.png)

The picture is the routed database after the timing ECO of run r23 (the power work toward release 1.1), drawn by `scripts/layout_picture.tcl` (`make pictures`).

## Status

Release 1.0 (commit 62af31c) is **signed off** at 79.4 mW (section Release 1.0). The head of main carries the power work toward release 1.1 and is **not signed off**. It gates the clocks of the register banks that hold for most of the workload (58 gates in front of 3,894 flip-flops, which the flow copies into one gate per leaf group of up to eight registers) and builds each domain's clock tree from its loads, with small leaf buffers and no dummy loads. On the workload at the typical corner run r23 drew 27.5 mW against the target of 45 mW, and every sign-off check that it ran passed. Three items stay open in `signoff/pending`: the core clock's insertion delay and skew (3.446 ns and 1.215 ns extracted in r23, against 2.7 ns and 0.6 ns; with the gate copies of run r24 and the ECO of run r27, trial H, 2.666 ns and 0.564 ns, within both, on run r26's flow database), the committed views and the sign-off record, which are still release 1.0's until the closing run of release 1.1 writes them again.

Run r25, the closing run of release 1.1 from a clean clone of commit a51ff1b, was stopped in detailed routing over the frame store memory `u_fs_ram_1`, where the nets that cross it upright filled every TopMetal1 routing cell of a 220 um band. Run r26 put the TopMetal1 tracks at the layer's own pitch of 3.28 um, and its closing run routed the flow's database to zero violations in six rounds of the router, but stopped in the timing ECO, whose routing of 3,231 nets ended after round 63 with 7 violations. Run r27 found the cause of the last violations: a TopMetal1 supply strap lies between two track lines and takes both tracks, which the global router counted as free, so a net could be given a routing cell over a memory with no usable TopMetal1 track. The global routes of the flow and of the ECO now block those tracks until detailed routing (`flow/stripe_blockages.tcl`). On r26's ECO inputs the ECO's own routing of the same 3,231 nets then ended with no violation after round 4, and the sign-off command passed its slack (setup +0.263 ns, hold +0.020 ns), electrical, clock and routing checks on the result, with two nets over the antenna rule that the ECO's single round of antenna repair had left; the ECO now repeats that repair up to the flow's five rounds. The flow's own routing with the blockages reached no violation after round 5 (run r27, trials H and G). Routing the whole block again after the ECO's repair also ended clean, but undid its timing (hold -0.064 ns at the fast corner, trial F), and was not kept. The closing run of release 1.1 with these changes is still to be made.

Run r23 took the gated RTL through the flow, the timing ECO and the views, and ran `signoff run` with every check but DRC, the mutants, `rebuilt` and `record`. Its goals check reported an error only because the checks left out measure the die area. Run r22, a whole `make signoff` of the same RTL with the first tree of release 1.1, gave the DRC and mutant figures below.

The RTL is frozen since commit cc5d600 except for run r10, which drives `lnk_tx_valid` from flip-flops for the crossing reset finding (design review case R7), and the register clock gates of run r20, for power. The outline is frozen with it:

| Outline | Value |
|---|---|
| Bounding box | 2,406.72 x 1,852.20 um, 4.458 mm2 (aspect 1.299) |
| Converter notch, lower left | 962.88 x 835.38 um (40.0% x 45.1%), empty of rows, wires and supply |
| Core of the L (`L_CORE_AREA_UM2`) | 3.56 mm2, core margin 10 um |
| Utilization over the L after scan replacement | 51.97% (cells 0.866 mm2, SRAMs 0.985 mm2), `make check-floorplan`, run r19 |

The figures below are from run r19 (release 1.0, commit 62af31c) and run r23 (the head), both from the sign-off command at the slow corner 1.08 V 125 C with maximum RC and the fast corner 1.32 V -40 C with minimum RC, 5% OCV, unless another run is named. SRAM timing comes from the kit's Liberty views at each corner.

| Target | Specification | Release 1.0, r19 | Head, r23 |
|---|---|---|---|
| Core clock, setup | 8.510 ns, 3% uncertainty | +0.179 ns (func, slow); +1.051 ns in shift | +0.127 ns (func, slow); +0.670 ns in shift |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | +0.452, +7.681, +7.125 ns (func, slow) | met (func, slow) |
| Hold, 50 ps uncertainty | every corner, both modes | +0.031 ns (fast, both modes) | +0.019 ns (fast, both modes) |
| Recovery and removal | every reset, both corners | met | met |
| Reset order at the crossing write stages | margin not negative | +0.196 ns (`rst_acq_n`, fast), `make check-reset-order` | +0.300 ns (`rst_acq_n`, fast) |
| Port budgets | ingest 5.0 ns, link 9.0 ns, gate 13.75 ns | met; port skew 0.158 ns | met; port skew 0.235 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | met, every port buffered | met, every port buffered |
| Skew and insertion delay | 0.6 ns and 2.7 ns per domain | skew 0.445 / 0.177 / 0.056 / 0.252 ns, insertion 2.622 / 1.436 / 1.185 / 1.688 ns (core/acq/gate/link), extracted, slow (r19, `make clock-tree-final`) | **missed in the core**: skew 1.215 / 0.476 / 0.259 / 0.219 ns, insertion 3.446 / 1.897 / 1.368 / 2.061 ns |
| Static IR drop | 3% per rail | 0.138% VDD, 0.100% VSS (1.66 mV) at 79.4 mW, fed at the chip's assumed TopMetal2 straps | 0.073% (0.87 mV) at 27.5 mW |
| DC current density | technology LEF limits | worst 25.7% of the limit, no wire or via over (r19, `make check-current-density`) | worst 15.3% of the limit, no wire or via over |
| DRC, LVS, antennas | kit decks, no waiver | clean; 0 router violations; DRC with 590 rules under the release bars, and with all 862 of the deck in r18 on the same database (r19, r18) | LVS and antennas clean, 0 router violations; DRC not run on this database; on r22 (same RTL, first tree) the main deck and five of the six parts of the extra rules found nothing, and the sixth was still running when this was written |
| Size | 31,000 logic cells (the requirements' estimate) | 44,390 at 16 lanes, the planned size since the estimate was corrected (specification, section Size); 60,487 placed cells, 1.029 mm2 of cells | 44,534 logic cells |
| Utilization over the L after scan replacement | 52% | 51.97% | 52.05% |
| Scan | eight chains, one domain each | 7,699 flip-flops; every chain shifts in simulation (r19, `make scan-shift`) | 7,699 flip-flops; every chain shifts in simulation |
| Four-state after reset | no control output unknown | none unknown for 10 us (r19, `make four-state`) | none unknown |
| Crossing reset structure (review case R7) | no violation | none, 1,909 crossing flip-flops (r19, `make check-crossing-resets`) | none |
| Coverage | 90% lines and branches | 99.0% lines, 98.9% branches | 99.0% lines, 95.1% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%) | 29 of 30, 19 of 20 (r22) |
| Frame time | at most 296,100 core cycles | 242,140 (bench `workload`) | 242,140 |
| Frame cost ratio | at most 1.05 | 0.896 (bench `workload`) | 0.896 |
| Stop and restart latency | at most 6 cycles | 4 and 4; 4 and 4 over 250 seeds (bench `stops`, r12) | 4 and 4; 4 and 4 over 50 seeds (r20) |
| Power, typical corner, workload run | at most 45 mW (release 1.1) | 79.4 mW: clock 44.1, sequential 32.9 | 27.5 mW: clock 8.8, sequential 16.3, combinational 1.3, SRAMs 1.1 |

Every figure names the run that gave it; the records are in `runs/`. The clock figures of the head are from `make clock-tree-final` on r23's database, and the power of the two releases is compared in `runs/r23_tree_balance_run.rst`.

## Release 1.0

Release 1.0 is commit 62af31c. Its hand-off is what `make views` builds from that commit: the GDS, the LEF of the L, Liberty per mode and corner, the netlist, SPEF per corner and each mode's resolved SDC, with the LEF and the six Liberty views also committed in `views/`. The integration notes for the chip team are in `doc/integration.rst`.

Closed at the release: every sign-off check at its one level, `vostok_dcv`, under the release bars, every own check, the stop, restart and reset regression (250 seeds, run r12), and the committed views, which the run's `rebuilt` check found equal to the views it built. The run's figures matched the record of run r14 within the record check's bounds, and `runs/signoff.csv` now holds the record of run r18, a clean `make signoff RECORD=--record` whose databases equal r19's byte for byte. The sign-off command refuses `--record` and `--release` in one run, so the record and the release come from two runs.

Open at the release: nothing in `signoff/pending`. Not checked: layer density, and the inside of the kit's SRAMs, which DRC and LVS take as black boxes. One of 25,568 compare points of the RTL check rests on 20,000 random cycles rather than a proof. The known limits of the design are in the specification, section Known limits, and in the integration notes, which also list what was not checked. The requirements' 31,000 cells was an estimate, and the block has 44,390 logic cells at the lowest accepted lane count. The comparison of r19's figures with the target table of the closure is in `runs/r19_release_run.rst`.

## Release 1.1

Release 1.1 is to lower the power to at most 45 mW on the same workload at the typical corner, without changing the function, the ports, the outline or any target of release 1.0. It is not made yet. Run r23, before the register gate copies and the TopMetal1 tracks of runs r24 and r26, met the power target with 27.5 mW and passed its function, timing, electrical, crossing, layout and LVS checks; the head's flow has not reached a sign-off run since. Still open: the core clock's insertion delay and skew, the views and the record, which a closing `make signoff RECORD=--record` and a release run `make signoff RELEASE=--release` from a clean checkout will write and judge, and DRC on the final database of the head (run r22, of the same RTL with the first tree, gives it). The closing runs r25 and r26 did not end: r25 in the flow's detailed routing, r26 in the routing of the timing ECO; run r27 fixed the cause of the ECO's last violations in the global route of both the ECO and the flow, and was not a closing run (section Status). Release 1.0 stays buildable from commit 62af31c.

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
| `make register-activity` | The load-enable duty of every register bank on the testbench's `workload` run, which chose the banks behind register clock gates |
| `make check-views` | Every arc of the six Liberty views against the routed block's own timing, with its bars |

The own checks are `clock-tree-final` (skew and insertion delay per domain), `scan-shift` (every chain), `four-state` (no control output unknown after reset), `check-crossing-resets` (design review case R7), `check-current-density` (the technology's DC limits, from the sign-off run's supply analysis), `check-reset-order` (design review case C4, the order of the reset at the crossing write stages at the slow and fast corners), `check-views` (the Liberty views against the block's timing) and `check-floorplan` (utilization over the L, notch, macros, pins, layers, chains). Each fails when its input is missing, and each has a planted fault in `tests/cases/` that it is seen to catch.

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), the integration notes for the chip team, and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`, the own checks in `scripts/`.
