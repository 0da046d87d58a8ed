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
# A net whose pins changed in either session, or that touches a cell that moved or was resized, loses
# its wires and is routed again; every other wire stays as it is.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
# Unroute every net on a macro pin or a block pin too
# The router's stored access to these off-grid pins has diagonal pieces, which it cannot read back
# (DRT-1010), so those nets are routed again as well.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set off_grid [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set off_grid 1
    }
  }
  if {$off_grid} {
    dict set changed [$net getName] 1
  }
}
# Unroute the nets that the flow's router left in violation
# The router can end its passes with a few shorts that it no longer moves, such as three frame store
# read nets on one TopMetal1 track over an SRAM (run r13). Unrouted here, they get new global routes.
set left 0
set report [open $::env(ECO_ROUTE_DRC)]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of the routing report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed $name]} {
      dict set changed $name 1
      incr left
    }
  }
}
close $report
puts "ECO: $left more nets from the flow's routing violations"
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: [dict size $changed] nets changed or on off-grid pins, $unrouted of them unrouted"
global_route -end_incremental
stripe_blockages_remove

# Route again, repair antennas and fill
# The antenna repair runs up to the flow's number of rounds: after one round, two nets were still over
# the rule (run r27, trial H).
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
