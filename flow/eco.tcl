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
# extraction (run r08). The block is routed again after the repair (run r27), so the new wires differ
# from these in detail; the repair's setup margin of 0.1 ns is kept for that.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Read the record of the routed database
# The shift session wrote each net's pins and each cell's place and size before any change, so that
# the nets that the ECO changed can be counted and handed to the global router.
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

# List what changed
# A net whose pins changed in any of the ECO's sessions, or that touches a cell that moved or was
# resized.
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
# Hand every changed net to the incremental global route
# The incremental global route takes a net whose pins this session reconnected or whose cells it moved,
# but not one that the shift or electrical session changed. Reconnecting one pin of each changed net
# hands it over as well. The whole block is routed globally again below, so this routing only matters
# through the order of the nets and pins that it leaves, which run r27 was made with.
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  incr rerouted
}
puts "ECO: $rerouted changed nets given to the global router"

# Route every signal net again
# Routing again only the nets that changed, or those and every net on a memory or block pin, did not
# end: the new wires met kept ones at pins that the router could then no longer reach (DRT-1231 on two
# frame store memory pins, a known trap of routed databases) and over the frame store memories, and
# 3,231 nets took 63 rounds to end with 7 violations (run r26). With every wire destroyed but the old
# guides kept, the router had 71 violations after six rounds and 41 minutes (run r27, trial A). Every
# signal wire is therefore destroyed, and the whole block is routed again from a new global route with
# the flow's layer settings, as the flow's own routing is (run r27, trials B to F).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: [dict size $changed] nets changed, $unrouted signal nets unrouted"
global_route -end_incremental
source $::env(FASTROUTE_TCL)
# Block the TopMetal1 tracks under the supply stripes for the global route. Without the blockages the
# router held one frame store net on a stripe over u_fs_ram_1 from round 7 on; with them it routed to no
# violation in nine rounds (run r27, trials C and F).
source flow/stripe_blockages.tcl
stripe_blockages_add
global_route -congestion_iterations 30 -verbose
# Repair antennas on the global routes before detailed routing, as the flow does. Left to the rounds
# after detailed routing, 120 nets needed diodes, and the router's rounds after them still had 39
# violations on Metal4, Metal5 and TopMetal1 after 30 minutes (run r27, trial B).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
stripe_blockages_remove

# Route again, repair antennas and fill
# The router's arguments and the antenna repair's rounds are the flow's.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
