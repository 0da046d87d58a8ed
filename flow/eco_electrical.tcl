# Electrical repair on the routed block

# Read the shift session's database with the functional constraints and the sign-off extraction
# repair_design cannot judge a net that sign-off's extraction calls too slow, because the part that it
# splits off keeps the extracted wire of the whole. Each net over a slew or capacitance limit in the
# extraction therefore gets a strong buffer beside its driver here, which then drives the long wire,
# and the functional session that follows repairs and routes the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_shift.odb 6_eco_start.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# List the pins within the flow's slew margin of the limit
# The routing of the ECO itself moves a slew by a few percent, and a weak gate at 98% of the limit
# went over it after routing (run r17). The listing therefore uses the margin that the flow's
# repair works to, which is below Liberty's limit, so no limit is loosened.
set slew_limit [expr {(1.0 - $::env(SLEW_MARGIN) / 100.0) * 2.5074}]
set_max_transition $slew_limit [current_design]
set listing $::env(RESULTS_DIR)/6_eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $listing
set pins {}
set report [open $listing]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
close $report
puts "Electrical: [llength [lsort -unique $pins]] pins over a slew or capacitance limit"

# Find the driver of each such pin's net
source flow/eco_reroute.tcl
set drivers {}
foreach name [lsort -unique $pins] {
  set net [pin_net $block $name]
  if {$net eq "NULL"} {
    error "Electrical: no net for $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "Electrical: $name is driven by a port, left to the port buffer"
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [regexp {^sg13g2_(slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]
      || [string match clkbuf* [[$driver getInst] getName]]} {
    puts "Electrical: $name is a clock net, left to the clock tree"
    continue
  }
  dict set drivers [$net getName] $driver
}

# Buffer each net beside its driver
# The buffer takes over the net and its extracted wire, and the driver gets a new short net to the
# buffer, so that the extraction read in the functional session still describes the long wire.
set master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
dict for {name driver} $drivers {
  set net [$block findNet $name]
  set inst [$driver getInst]
  set buffer [odb::dbInst_create $block $master "eco_electrical_$count"]
  set driving [odb::dbNet_create $block "eco_electrical_net_$count"]
  $driver disconnect
  $driver connect $driving
  [$buffer findITerm A] connect $driving
  [$buffer findITerm X] connect $net

  # Start the buffer 30 um from the driver toward its loads
  # A buffer beside its driver gives a net inside one global routing cell, which the incremental
  # global route gave no guide, and 13 such nets stayed open (run r15). A few cells away the
  # net crosses a cell edge and is routed.
  lassign [$inst getLocation] x y
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lassign [[$iterm getInst] getLocation] lx ly
      set load_x [expr {$load_x + $lx}]
      set load_y [expr {$load_y + $ly}]
      incr loads
    }
  }
  set step [expr {30.0 * [$block getDbUnitsPerMicron]}]
  if {$loads > 0} {
    set dx [expr {$load_x / $loads - $x}]
    set dy [expr {$load_y / $loads - $y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    set x [expr {round($x + $step * $dx / $length)}]
    set y [expr {round($y + $step * $dy / $length)}]
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Electrical: [$inst getName] drives $name through eco_electrical_$count"
  incr count
}
global_connect
detailed_placement
check_placement -verbose
puts "Electrical: $count buffers inserted"

orfs_write_db $::env(RESULTS_DIR)/6_eco_electrical.odb
