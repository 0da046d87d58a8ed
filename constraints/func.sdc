# Vostok-DCV functional mode

# Clocks
create_clock -name clk_core -period 8.510 [get_ports clk_core]
create_clock -name clk_acq -period 12.5 [get_ports clk_acq]
create_clock -name clk_gate -period 25.0 [get_ports clk_gate]
create_clock -name clk_link -period 20.0 [get_ports clk_link]

# Setup uncertainty, 3% of each period
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.75 [get_clocks clk_gate]
set_clock_uncertainty -setup 0.6 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Both stay low in use. test_mode low leaves the synchronized resets and the clock gates under
# functional control, and scan_en low selects every flip-flop's functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/shared.sdc

# Reset order at the crossing write stages
# A beat torn in a FIFO's first write stage, or a packet torn in the receive parser's capture stage, is
# cancelled only if the raw domain reset reaches the assertion synchronizer no later than the domain's
# asynchronous clears reach that stage. The raw reset is bounded here against the synchronizer's clock,
# so that repair keeps that path short. The timer leaves clear-to-Q arcs out, so
# scripts/report_reset_order.tcl times the clear path against the same value and judges the order by the
# sum of both slacks, which does not depend on the value. 0.30 ns is the raw path through a port buffer
# and the reset gate at the slow corner with some margin; 0.15 ns was missed by 0.29 ns on run r08. The
# power-on reset needs no bound, because it clears the storage directly.
set reset_order 0.30

# Acquisition reset ahead of its clears at the extraction FIFO's write stage
set_max_delay $reset_order -from [get_ports rst_acq_n] -to [get_pins {u_rst_acq/assert_meta_n*/D}]

# Core reset ahead of its clears at the transmit FIFO's write stage
set_max_delay $reset_order -from [get_ports rst_core_n] -to [get_pins {u_rst_core/assert_meta_n*/D}]

# Link reset ahead of its clears at the receive parser's capture stage
# The parser's cancel comes from its own assertion synchronizer on the gated link clock.
set_max_delay $reset_order -from [get_ports rst_link_n] -to [get_pins {u_link/parser_meta_n*/D}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Ingest, clk_acq
set budget [expr {0.40 * [get_property [get_clocks clk_acq] period]}]
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max $budget [get_ports ing_*]
set_input_delay {*}$outside -min 0.0 [get_ports ing_*]

# Host link, clk_link
set budget [expr {0.45 * [get_property [get_clocks clk_link] period]}]
set outside [at_mean_arrival clk_link]
set link_inputs [get_ports {lnk_rx_data[*] lnk_rx_valid lnk_tx_ready}]
set link_outputs [get_ports {lnk_rx_ready lnk_tx_data[*] lnk_tx_valid}]
set_input_delay {*}$outside -max $budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Gate outputs, clk_gate
# These go to pads, so they are timed against the clock at the pin rather than at the registers.
set budget [expr {0.55 * [get_property [get_clocks clk_gate] period]}]
set_output_delay -clock clk_gate -max $budget [get_ports {gate_open gate_extract}]
set_output_delay -clock clk_gate -min 0.0 [get_ports {gate_open gate_extract}]

# Scan ports
# With scan_en low, scan_in reaches only deselected scan inputs, and scan_out shows the last flip-flop of
# a chain, which nothing reads in use. Both take the bound of an asynchronous port and no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 8.51 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
