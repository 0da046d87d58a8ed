# Shift-mode hold repair on the routed block

# Read the routed database with the shift constraints alone
# The ECO's first session, so that no functional constraint is left over when shift hold is judged. The
# functional repair follows in a session of its own (flow/eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_start.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the sign-off extraction of the routed wires
# Maximum RC at the slow corner and minimum RC at the fast one, as the sign-off command times them.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Record each net's pins and each cell's place and size
# The functional session compares the database with this record to find the nets that it must route
# again, so both sessions' changes count.
set record [open $::env(RESULTS_DIR)/6_eco_start.record w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $record [list net [$net getName] [lsort $pins]]
}
foreach inst [$block getInsts] {
  puts $record [list cell [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]]
}
close $record

# Repair hold in shift mode
puts "Shift mode before the repair"
report_worst_slack -min
report_tns -min
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
puts "Shift mode after the repair"
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/6_eco_shift.odb
