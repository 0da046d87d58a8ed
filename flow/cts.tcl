# After the clock tree

# Give each register gate one leaf buffer
source flow/clock_gate_leaves.tcl

# Buffer the clock pins
source flow/clock_ports.tcl

# Split the sparse and wide clock nets
source flow/clock_leaves.tcl

# Trim the padding that sets the insertion delay
source flow/clock_balance.tcl

# Delay the reset clears behind the assertion synchronizers
source flow/reset_clear_delay.tcl

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which is only known once the tree exists,
# and the flow no longer holds SDC_FILE here, so FUNC_SDC names the file.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
