# Vostok-DCV scan shift mode

# Clocks
# The tester drives all four clock ports at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
create_clock -name clk_gate -period 40.0 [get_ports clk_gate]
create_clock -name clk_link -period 40.0 [get_ports clk_link]

# Uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# test_mode holds every synchronized reset inactive and opens every clock gate, and scan_en selects the
# scan input of every flip-flop, so both stay high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/shared.sdc

# Reset order
# The bound on the raw resets at the assertion synchronizers stays in functional mode. In shift,
# test_mode holds the synchronized resets and the write-stage cancels inactive, and scan_en deselects
# the data pins that the bound protects.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan ports
# Each chain stays inside one domain: chains 0 to 4 in the core, 5 in acquisition, 6 in the gate
# domain and 7 in the link domain. The budget is 40% of the chain's clock period.
foreach {clock chains} {clk_core {0 1 2 3 4} clk_acq 5 clk_gate 6 clk_link 7} {
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap chain $chains {string cat scan_in \[ $chain \]}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat scan_out \[ $chain \]}]]
  set_input_delay {*}$outside -max $budget $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max $budget $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs while it shifts, so these
# ports take only the bound of an asynchronous port and no hold check.
set functional_inputs [get_ports {ing_* lnk_rx_data[*] lnk_rx_valid lnk_tx_ready}]
set functional_outputs [get_ports {gate_open gate_extract lnk_rx_ready lnk_tx_data[*] lnk_tx_valid}]
set_max_delay 8.51 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 8.51 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
