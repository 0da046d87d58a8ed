kind = "block"
kit = "ihp-sg13g2"
# Ceiling against runaway synthesis, twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_gate"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "gate_*"
modes = ["func"]
output_pct = [0.0, 55.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# One frame period of core cycles (2.52 ms at 117.5 MHz)
[[goal]]
figure = "bench_frame_cycles"
max = 296100

# Iteration cost of 2 x 256 x sweeps + 256 cycles, eight iterations of four pairs
[[goal]]
figure = "frame_cost_ratio"
value = "bench_frame_cycles / (32 * (512 * bench_sweeps + 256))"
max = 1.05

# Stop request to held clock, restart request to first edge
[[goal]]
figure = "bench_stop_latency_cycles"
max = 6

[[goal]]
figure = "bench_restart_latency_cycles"
max = 6

# Frozen outline: bounding box of the L at 52% starting utilization, 2,406.72 x 1,852.20 um
[[goal]]
figure = "die_area_um2"
max = 4458000
