# Vostok-DCV

Vostok-DCV is the drift-time deconvolver of a portable ion-mobility time-of-flight detector's acquisition ASIC. It sums the front end's eight mass-channel intensities into frames of 252 drift bins, deconvolves each frame against the ion gate's 63-element pseudo-random pattern with a 16-lane correlator array, and streams the drift spectra to the host over a 32-bit link. It is one flat block in IHP SG13G2 with four stoppable clock domains (core 117.5 MHz, acquisition 80 MHz, gate 40 MHz, link 50 MHz), eight SRAMs and an L-shaped outline whose notch holds the converter.

![Routed layout: the L outline with the empty converter notch at the lower left, the estimate and residual memories at the upper left, the frame store pairs at the right, signal wiring over the logic and TopMetal1 wires crossing the frame store SRAMs](doc/images/layout.png)

The picture is the routed database after the timing ECO of run r31 (the power work, the mended run control and the memory antenna diodes toward release 1.1), drawn by `scripts/layout_picture.tcl` (`make pictures`).

## Status

Release 1.0 (commit 62af31c) is **signed off** at 79.4 mW (section Release 1.0). The head of main carries the work toward release 1.1, and its layout, run r31, is **signed off**: `SIGNOFF PASS` from the sign-off command and every own check passed (run r31). The release run of 1.1 is still to come (section Release 1.1).

Release 1.1 gates the clocks of the register banks that hold for most of the workload (58 gates in front of 3,894 flip-flops, which the flow copies into one gate per leaf group of up to eight registers) and builds each domain's clock tree from its loads. It also mends four faults of the RTL of commit 4a38274 and those that the reviews of the mends found (design review, cases H1 to H7): a `RUN_END` of an ended run ends no later run, however many runs lie between, because the link matches it to its run by a count of `RUN_END` events; a reset or an acquisition stop that begins and ends while `clk_link` is held still ends the run, because the link run control takes them on the free-running link clock (`sync_hold`); status polling at any rate leaves the spectra going out; a domain reset opens the root clock gate on a clock edge; a packet finished before a link stop survives a link reset while the clock is held; the restart event after a core reset is pushed at the first edge; a short acquisition stop ends the run also with a slow link clock; and a beat pushed at the acquisition edge that leaves a run is written before the run ends, so no later run takes it. Each has a bench case that fails on the RTL before it, except the last (H6 and H7), which the bench cannot time from the ports and which a review simulation showed. The reset order check times the link reset at the receive parser, and the clock tree check judges the memory clock pins with the core's registers.

Run r31 laid out the RTL of commit 9dc2df4 again, from empty build folders, with an antenna diode at every SRAM input and beside every gate that an SRAM output drives, 2,804 in all (`flow/memory_diodes.tcl`, `runs/r31_memory_diodes_run.rst`). A strict reading of the antenna rules on the GDS of the flow before it found a net into the frame store (`u_fs_ram_3` `A_ADDR[6]`) at a ratio of 241 on Metal5 against the kit's 200. The sign-off command's antenna check cannot see that, because it knows of an SRAM only what the SRAM's LEF states, so the own check `make check-antennas-gds` now runs a strict copy of the kit's antenna deck on the final GDS, with the metal and gates inside the SRAMs. It found no marker on r31's GDS, and 144 gates over the rule (worst ratio 1,263 on Metal5) on a copy of that GDS with every diode taken out. The ECO's check round found setup at -0.598 ns in the sign-off extraction, on a frame store write data path, and mended it by sizing. `signoff run --record` with 8 threads then gave `SIGNOFF PASS vostok_dcv: 30 passed; not applicable: frozen, levels, faults, record` after 2 h 0 min, DRC (862 rules) and LVS clean, setup +0.019 ns and hold +0.032 ns, 35.7 mW on the workload, and every own check passed.

The testbench, which is locked, also passed a core that counts a frame after its third pair (`pair_count == 2'd2` in `rtl/core_ctrl.sv`). `make frame-count`, in CI, runs every bench run again with the project's own check `tb/frame_count_check.sv` bound in, which fails a status packet that counts a frame before its fourth pair's spectrum has been sent whole. With that change, `config`, `stops` and `resets` fail on it (`runs/mutants.rst`, section Frame count). The sign-off command's mutant check runs the testbench alone, so its figures do not include this check.

Nothing is open in `signoff/pending`. The setup margin of r31 is 19 ps, against r30's 280 ps. The bench's twelve runs took 41.5 s in run r31 and 39.5 s in the mutant run beside its flow, and 42 to 51 s under load before, about the 40 s that `design.json` gives the sign-off command as their budget, which slows its gate-level simulation and mutant runs.

The outline is frozen since release 1.0:

| Outline | Value |
|---|---|
| Bounding box | 2,406.72 x 1,852.20 um, 4.458 mm2 (aspect 1.299) |
| Converter notch, lower left | 962.88 x 835.38 um (40.0% x 45.1%), empty of rows, wires and supply |
| Core of the L (`L_CORE_AREA_UM2`) | 3.56 mm2, core margin 10 um |
| Utilization over the L after scan replacement | 51.97% (cells 0.866 mm2, SRAMs 0.985 mm2), `make check-floorplan`, run r19 |

The figures below are from run r19 (release 1.0, commit 62af31c), run r30 (the head's RTL, commit 9dc2df4) and run r31 (the same RTL with the memory antenna diodes), from the sign-off command at the slow corner 1.08 V 125 C with maximum RC and the fast corner 1.32 V -40 C with minimum RC, 5% OCV, unless another run or check is named. SRAM timing comes from the kit's Liberty views at each corner.

| Target | Specification | Release 1.0, r19 | r30, head's RTL | r31, head |
|---|---|---|---|---|
| Core clock, setup | 8.510 ns, 3% uncertainty | +0.179 ns (func, slow); +1.051 ns in shift | +0.280 ns (func, slow); +0.756 ns in shift | +0.019 ns (func, slow); +0.774 ns in shift |
| Acquisition, gate, link clocks | 12.5, 25.0, 20.0 ns | +0.452, +7.681, +7.125 ns (func, slow) | met (func, slow) | met (func, slow) |
| Hold, 50 ps uncertainty | every corner, both modes | +0.031 ns (fast, both modes) | +0.011 ns (fast, both modes) | +0.032 ns (fast, both modes) |
| Recovery and removal | every reset, both corners | met | met | met |
| Reset order at the crossing write stages and the receive parser | margin not negative | +0.196 ns (`rst_acq_n`, fast), `make check-reset-order`, single worst path | +0.357 ns (`rst_link_n`, fast); acquisition +0.558, core +0.542 ns (fast), with the views' extraction | +0.356 ns (`rst_link_n`, fast); acquisition +0.604, core +0.542 ns (fast) |
| Port budgets | ingest 5.0 ns, link 9.0 ns, gate 13.75 ns | met; port skew 0.158 ns | met | met; port skew 0.177 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | met, every port buffered | met | met |
| Skew and insertion delay, registers and memories | 0.6 ns and 2.7 ns per domain | skew 0.445 / 0.177 / 0.056 / 0.252 ns, insertion 2.622 / 1.436 / 1.185 / 1.688 ns (core/acq/gate/link), registers only (`make clock-tree-final`) | skew 0.559 / 0.368 / 0.243 / 0.230 ns, insertion 2.641 / 1.976 / 1.375 / 1.955 ns; core memories 2.282 to 2.588 ns | skew 0.523 / 0.378 / 0.228 / 0.237 ns, insertion 2.604 / 1.979 / 1.362 / 1.955 ns; core memories 2.272 to 2.604 ns |
| Static IR drop | 3% per rail | 0.138% VDD, 0.100% VSS (1.66 mV) at 79.4 mW, fed at the chip's assumed TopMetal2 straps | 0.073% VDD (0.88 mV), 0.070% VSS (0.84 mV) at 35.7 mW | 0.073% VDD (0.88 mV), 0.070% VSS (0.84 mV) at 35.7 mW |
| DC current density | technology LEF limits | worst 25.7% of the limit, no wire or via over (r19, `make check-current-density`) | worst 14.0% of the limit, no wire or via over | worst 15.5% of the limit, no wire or via over |
| DRC, LVS, antennas | kit decks, no waiver | clean; 0 router violations (r19, r18) | clean, 862 DRC rules; LVS clean; 0 router violations | clean, 862 DRC rules; LVS clean; 0 router violations |
| Antennas on the GDS, with the SRAMs' insides | kit's limit 200, up to 220 may stand | not read | 241 on Metal5 (`u_fs_ram_3` `A_ADDR[6]`), read on a rebuild of r30's flow | no marker (`make check-antennas-gds`) |
| Size | 31,000 logic cells (the requirements' estimate) | 44,390 at 16 lanes, the planned size since the estimate was corrected (specification, section Size) | 44,392 logic cells | 44,392 logic cells |
| Utilization over the L after scan replacement | 52% | 51.97% | 52.10% (`make check-floorplan`) | 52.10% (`make check-floorplan`) |
| Scan | eight chains, one domain each | 7,699 flip-flops; every chain shifts in simulation (r19, `make scan-shift`) | 7,739 flip-flops on 8 chains, every chain shifts in simulation | 7,739 flip-flops on 8 chains, every chain shifts in simulation |
| Four-state after reset | no control output unknown | none unknown for 10 us (r19, `make four-state`) | none unknown | none unknown |
| Crossing reset structure (review case R7) | no violation | none, 1,909 crossing flip-flops (r19, `make check-crossing-resets`) | none, 1,930 crossing flip-flops | none, 1,930 crossing flip-flops |
| Coverage | 90% lines and branches | 99.0% lines, 98.9% branches | 99.0% lines, 95.2% branches | 99.0% lines, 95.2% branches |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%) | 29 of 30 (96.7%), 19 of 20 (95%) | 29 of 30 (96.7%), 19 of 20 (95%) |
| Frame time | at most 296,100 core cycles | 242,140 (bench `workload`) | 242,140 | 242,140 |
| Frame cost ratio | at most 1.05 | 0.896 (bench `workload`) | 0.896 | 0.896 |
| Stop and restart latency | at most 6 cycles | 4 and 4; 4 and 4 over 250 seeds (bench `stops`, r12) | 4 and 4; also over 16 seeds of `make stops-regression` | 4 and 4 |
| Power, typical corner, workload run | at most 45 mW (release 1.1) | 79.4 mW: clock 44.1, sequential 32.9 | 35.7 mW: clock network 16.7, flip-flops 16.6, other logic 1.4, SRAMs 1.1 | 35.7 mW: clock network 16.7, flip-flops 16.6, other logic 1.4, SRAMs 1.1 |

Every figure names the run that gave it; the records are in `runs/`. The own checks' figures of r30 and r31 are from `make clock-tree-final`, `make check-reset-order` and `make check-current-density` on each database, and the reset order of r19 was read with a search that did not always find the worst path (run r28).

## Release 1.0

Release 1.0 is commit 62af31c. Its hand-off is what `make views` builds from that commit: the GDS, the LEF of the L, Liberty per mode and corner, the netlist, SPEF per corner and each mode's resolved SDC, with the LEF and the six Liberty views also committed in `views/`. The integration notes for the chip team are in `doc/integration.rst`.

Closed at the release: every sign-off check at its one level, `vostok_dcv`, under the release bars, every own check, the stop, restart and reset regression (250 seeds, run r12), and the committed views, which the run's `rebuilt` check found equal to the views it built. The run's figures matched the record of run r14 within the record check's bounds, and `runs/signoff.csv` then held the record of run r18, a clean `make signoff RECORD=--record` whose databases equal r19's byte for byte. It now holds run r31's. The sign-off command refuses `--record` and `--release` in one run, so the record and the release come from two runs.

Open at the release: nothing in `signoff/pending`. Not checked: layer density, and the inside of the kit's SRAMs, which DRC and LVS take as black boxes. One of 25,568 compare points of the RTL check rests on 20,000 random cycles rather than a proof. The known limits of the design are in the specification, section Known limits, and in the integration notes, which also list what was not checked. The requirements' 31,000 cells was an estimate, and the block has 44,390 logic cells at the lowest accepted lane count. The comparison of r19's figures with the target table of the closure is in `runs/r19_release_run.rst`.

## Release 1.1

Release 1.1 is to lower the power to at most 45 mW on the same workload at the typical corner, without changing the ports, the outline or any target of release 1.0, and to carry the mends of the run control and root clock gates described in section Status. It is not made yet. Run r31 is its record run: `signoff run --record` on its ECO database gave `SIGNOFF PASS` and wrote `runs/signoff.csv`, `views/` holds its LEF and Liberty views, and every own check passed. Still open: the release run, `make signoff RELEASE=--release` from a clean checkout, which rebuilds every stage and judges the figures against the record in `runs/signoff.csv`. Release 1.0 stays buildable from commit 62af31c.

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python needs `numpy`, `pytest` and the `klayout` module.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the frame count check on every bench run and its planted case, the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the planted crossing reset case and the planted antenna cases |
| `make model` | Tests of the Python reference model |
| `make bench` | The twelve testbench runs, coverage and the mutant check under `signoff` |
| `make synth` ... `make finish` | Flow stages into `build/orfs` (`WORK=` moves it) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco`: shift hold, then the extracted slew and capacitance violators, then the functional repair and routing, each on the sign-off command's extraction of the routed base, then a check round on its extraction of the ECO's own result, which resizes and adds hold buffers where that still misses |
| `make views` | Hand-off views in `build/views`: GDS, LEF of the L, Liberty per mode (`func`, `shift`) and corner (slow, fast, typ), netlist, SPEF per corner from the sign-off command's extraction, and each mode's SDC resolved on the routed database and timed against its source |
| `make views-commit` | Copies the LEF and the six Liberty views from `build/views` into `views/`, for the database that is signed off |
| `make own-checks` | The project's own checks on the routed design and their planted faults |
| `make signoff` | Every stage, the ECO, the views, the whole sign-off run and the own checks (2 h 40 min on 8 threads in run r18); `RECORD=--record` writes `runs/signoff.csv`, and `RELEASE=--release` applies the release bars |
| `make pictures` | The layout picture and the frame store placement picture in `doc/images` |
| `make stops-regression SEEDS=50` | The stop, restart and reset regression over many seeds, outside CI |
| `make frame-count` | Every testbench run again with `tb/frame_count_check.sv` bound in, which fails a status packet that counts a frame before its fourth pair's spectrum has been sent whole |
| `make check-antennas-gds` | The strict antenna check of the final GDS, with the metal and gates inside the SRAMs (over half an hour) |
| `make register-activity` | The load-enable duty of every register bank on the testbench's `workload` run, which chose the banks behind register clock gates |
| `make check-views` | Every arc of the six Liberty views against the routed block's own timing, with its bars |

The own checks are `clock-tree-final` (skew and insertion delay per domain, over its registers and memories), `scan-shift` (every chain), `four-state` (no control output unknown after reset), `check-crossing-resets` (design review case R7), `check-current-density` (the technology's DC limits, from the sign-off run's supply analysis), `check-reset-order` (design review case C4, the order of the reset at the crossing write stages and the receive parser's capture stage at the slow and fast corners), `check-views` (the Liberty views against the block's timing), `check-antennas-gds` (antenna ratios on the final GDS, with the metal and gates inside the SRAMs, by a strict copy of the kit's antenna deck in which a driver or diode protects a gate only from the metal that joins it) and `check-floorplan` (utilization over the L, notch, macros, pins, layers, chains). Each fails when its input is missing, and each has a planted fault in `tests/cases/` that it is seen to catch.

`build/` is scratch; make a link from it to a folder of your own before a long run if you like.

## Documents

The specification, the interface (ports, registers and packets), the integration notes for the chip team, and the design review table are in `doc/`. The reference model is in `model/`, the testbench in `tb/`, constraints by mode in `constraints/`, the flow's settings and hooks in `flow/`, the own checks in `scripts/`.
