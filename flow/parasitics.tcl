# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on Metal4 and Metal5
# The global router keeps clock nets on these layers (flow/fastroute.tcl). Their resistance is a
# quarter of the platform's clock estimate, and the tree builder spaces its buffers by it: the core
# clock's insertion delay fell from 3.16 to 2.54 ns.
set_wire_rc -clock -layers {Metal4 Metal5}
