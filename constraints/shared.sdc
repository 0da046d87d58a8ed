# Vostok-DCV constraints common to every mode

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {gate_open gate_extract}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Resets and stop requests
# These inputs are asynchronous to every clock and enter through reset synchronizers and two-flop
# synchronizers. They are bounded to one core period, and hold is not checked.
set asynchronous_inputs [get_ports {rst_por_n rst_core_n rst_acq_n rst_gate_n rst_link_n stop_req_*}]
set_max_delay 8.51 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Clock-control outputs
# stop_ack_* and core_busy are register outputs that the chip's clock controller synchronizes, so they
# take a bound of one core period instead of a budget against one of our clocks.
set asynchronous_outputs [get_ports {stop_ack_* core_busy}]
set_max_delay 8.51 -ignore_clock_latency -to $asynchronous_outputs
set_false_path -hold -to $asynchronous_outputs

# Extraction FIFO, clk_acq to clk_core and its read pointer back
# Gray pointers cross through two-flop synchronizers, and a stored beat is read only after its pointer
# has been synchronized, so the bound of one core period covers both and hold does not apply.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_acq]

# Transmit FIFO, core status and run control, clk_core and clk_link
# FIFO pointers, acknowledges, core_active and the core's reset status cross through synchronizers, and
# the held configuration is stable whenever the synchronized run level lets the core sample it.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Run control, clk_link with clk_acq and clk_gate
# Run levels, acknowledges, the acquisition stop acknowledge and reset status cross through two-flop
# synchronizers, and the held configuration is sampled only under a synchronized run level.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_acq]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_link]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_gate]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_gate]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_gate] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_gate] -to [get_clocks clk_link]
