# Scan shift netlist from a database

# Run it in the flow's environment with SCAN_DB and SCAN_NETLIST set, as scripts/scan_shift.py does.
# The cells are those that the flow's final netlist keeps, without the physical-only ones.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(SCAN_DB)
write_verilog -remove_cells [find_physical_only_masters] $::env(SCAN_NETLIST)
puts "Scan shift netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
