# Timing ECO on the routed block

# Read the electrical session's database with the functional constraints
# Port budgets follow the built tree, and the scan enable and test mode stay free so that shift paths
# are repaired too, as in placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_electrical.odb 6_eco_start.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# Read the sign-off extraction of the routed wires
# The repair then sees the detours and the maximum RC that sign-off times, not the flow's nominal
# extraction (run r08). Extracting here would also drop the router's patches from the wires that stay,
# and detailed routing would then find them short of minimum area.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Read the record of the routed database
# The shift session wrote it before any change, so the changes of all three sessions count.
source flow/eco_reroute.tcl
set before_nets {}
set before_cells {}
set record [open $::env(RESULTS_DIR)/6_eco_start.record]
while {[gets $record line] >= 0} {
  lassign $line kind name value
  if {$kind eq "net"} {
    dict set before_nets $name $value
  } else {
    dict set before_cells $name $value
  }
}
close $record

# Repair slew, capacitance, fanout, setup and hold
# The TopMetal1 tracks under the supply stripes are blocked for the incremental global route, which
# takes its grid from here on (flow/stripe_blockages.tcl). Without the blockages the routing below held
# 2 to 16 violations over the frame store memories for 53 rounds (run r26); with them it ended with
# none after round 4 (run r27, trial H). The blockages are removed before detailed routing.
source flow/stripe_blockages.tcl
stripe_blockages_add
global_route -start_incremental

# Make the nets of the earlier sessions again
# The incremental global route only routes nets that change after -start_incremental. A net that an
# earlier session made has no wire, and it got no route guide however its cells were moved or its pins
# reconnected (runs r15 and r16), so each is replaced here by a new net on the same pins.
set remade 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $before_nets [$net getName]]} {
    continue
  }
  set name [$net getName]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  incr remade
}
puts "ECO: $remade nets of the earlier sessions made again"
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
# Repair setup to 0.1 ns, because the routing that follows took up to 0.13 ns from a path that the
# extraction had passed at +0.10 ns (run r17).
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
puts "Functional mode after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Unroute what changed
eco_unroute_changed $before_nets $before_cells $::env(ECO_ROUTE_DRC)
global_route -end_incremental
stripe_blockages_remove

# Route again, repair antennas and fill
eco_route_and_fill $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
