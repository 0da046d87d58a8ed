# Timing ECO check on the sign-off extraction of its own result

# Read the ECO's routed result with the functional constraints
# The ECO's sessions time the nets that they make without wires, because the extraction that they read
# is of the database before them. A buffer that the ECO added drove 0.204 pF in the sign-off extraction
# and 0.024 pF, its pins alone, in the ECO's own timing, and setup was missed by 0.531 ns (run r29).
# This round reads the sign-off command's extraction of the ECO's result, in which every net has its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Judge the result
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "ECO check: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $setup $hold $slew $capacitance $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $fanout > 0}]
}

puts "ECO result in the sign-off extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set flag $::env(RESULTS_DIR)/6_eco_check.changed
file delete $flag
if {![eco_misses]} {
  puts "ECO check: nothing to repair, the database stays as it is"
  exit
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Upsize the drivers of nets over a slew or capacitance limit
# The driver keeps its net, so the extracted wire still holds for it. A buffer that split the net
# would take the whole wire's extraction along to one part and leave the other part none.
# Clock tree cells are left as they are, so the tree keeps its balance.
source flow/eco_reroute.tcl
source flow/stripe_blockages.tcl
lassign [eco_snapshot] before_nets before_cells
remove_fillers
stripe_blockages_add
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set listing $::env(RESULTS_DIR)/6_eco_check_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $listing
set drivers {}
set report [open $listing]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set net [pin_net $block $name]
  if {$net eq "NULL"} {
    error "ECO check: no net for $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$net getSigType] ne "CLOCK"} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
close $report
proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set upsized 0
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* $name] || ![regexp {^(sg13g2_.+)_(\d+)$} $master -> family drive]} {
    continue
  }
  foreach stronger {2 4 8 16} {
    set lib_cell [get_lib_cells -quiet */${family}_$stronger]
    if {$stronger > $drive && $lib_cell ne "" && ![dont_use_cell ${family}_$stronger]} {
      puts "ECO check: $name $master to ${family}_$stronger"
      $inst swapMaster [[ord::get_db] findMaster ${family}_$stronger]
      incr upsized
      break
    }
  }
}
puts "ECO check: $upsized drivers upsized"

# Split nets over the fanout limit
# Only their number of loads is at fault, which the missing wires do not change.
if {[sta::max_fanout_violation_count] > 0} {
  repair_design -verbose
}

# Repair setup by sizing and hold by delay cells
# Setup repair only resizes and swaps pins, for the reason above, since a removed buffer would also
# join two nets under one part's extraction. A hold buffer drives a short net
# beside its load, where the missing wire counts for little.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
puts "ECO result after the check's repair"
eco_misses

# Route what changed and fill
eco_unroute_changed $before_nets $before_cells $::env(ECO_ROUTE_DRC)
global_route -end_incremental
stripe_blockages_remove
eco_route_and_fill $::env(REPORTS_DIR)/6_eco_check_drc.rpt $::env(REPORTS_DIR)/6_eco_check_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set output [open $flag w]
puts $output "$upsized drivers upsized"
close $output
