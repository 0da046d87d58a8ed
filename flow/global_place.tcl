# After global placement

# Centre the root clock gates, then stitch the scan chains by location
source flow/clock_gates.tcl
source flow/scan_chains.tcl
