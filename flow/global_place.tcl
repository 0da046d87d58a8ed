# After global placement

# Centre the root clock gates, buffer the test ports, then stitch the scan chains by location
source flow/clock_gates.tcl
source flow/port_buffers.tcl
buffer_port scan_en sg13g2_buf_4
buffer_port test_mode sg13g2_buf_4
source flow/scan_chains.tcl
global_connect
