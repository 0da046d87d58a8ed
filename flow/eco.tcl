# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built
# Port budgets follow the built tree, and the scan enable and test mode stay free so that shift paths
# are repaired too, as in placement.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# Read the routed wires' parasitics for both corners
# They come from the flow's final report. Extracting here would drop the router's patches from the
# wires that stay, and detailed routing would then find them short of minimum area.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Record each net's pins and each cell's place and size
# A net whose pins change, or that touches a cell that moves or is resized, loses its wires and is
# routed again; every other wire stays as it is.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew, capacitance, fanout, setup and hold
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Buffer each extracted net over its slew or capacitance limit beside its driver
# repair_design judges estimated wires, which miss the routed detours round the SRAMs, so it left the
# SRAM outputs at up to 149 fF against 64 fF (run r08).
set report $::env(RESULTS_DIR)/6_eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set input [open $report]
set nets {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
close $input
set drives 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_[incr drives] \
    -net_name eco_drive_net_$drives -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO: buffered $drives of [dict size $nets] nets over their slew or capacitance limit"

# Buffer every data input port
# The flow buffers no port that is unconnected or under case analysis at the floorplan, which leaves
# scan_in, scan_en and test_mode driving logic straight from the pin.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000)}]
  incr buffered
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_port_$buffered \
    -net_name eco_port_net_$buffered -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO: buffered $buffered input ports"
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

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

# Route again, repair antennas and fill
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
