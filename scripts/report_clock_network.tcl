# Clock network by domain

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "4_cts"}]
set slew_limit 0.150
set fanout_limit 8

# Load the stage at the typical corner
# Clock nets toggle at their clock's rate without an activity file, which is what the tree's power
# depends on. The data nets' default activity makes the other groups meaningless here.
load_design $stage.odb $stage.sdc
set scene [lindex [sta::scenes] 0]
if {[sta::scenes] ne "typ"} {
  error "report_clock_network needs the typical corner alone (CORNERS=typ)"
}
set_propagated_clock [all_clocks]
if {[string match 5_*grt $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set block [ord::get_db_block]

# Walk one domain's tree from its port
# A load pin that is neither a register clock pin nor a macro pin belongs to a clock cell, whose
# outputs are followed. A buffer whose output drives nothing is a dummy load, and a cell without
# outputs (an antenna diode) is only a load.
proc walk_tree {net} {
  global cells registers memories nets
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$inst getMaster] isBlock]} {
      lappend memories $pin
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend registers $pin
      continue
    }
    if {[$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        incr loads [expr {[llength [[$output getNet] getITerms]] - 1}]
        walk_tree [$output getNet]
      }
    }
    set master [[$inst getMaster] getName]
    set lib_cell [get_lib_cells */$master]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set role [expr {$loads == 0 ? "dummy" : "buffer"}]
    } else {
      set role "gate"
    }
    dict lappend cells $role $inst
  }
}

# Collect the pins of the limit checks
# Any pin of the report that belongs to a clock net is a clock violation.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]

# Report each clock
set failures 0
set total_mw 0.0
puts "Clock network of $stage at the typical corner, $parasitics"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_property $port name]]
  set cells {}
  set registers {}
  set memories {}
  set nets {}
  walk_tree [$bterm getNet]

  # Count cells by role and master, and add up their power
  # An instance's switching power is that of the net it drives, wire and sink pins included.
  set power 0.0
  set counts {}
  foreach role {buffer dummy gate} {
    set masters {}
    if {![dict exists $cells $role]} {
      continue
    }
    set role_power 0.0
    foreach inst [dict get $cells $role] {
      dict incr masters [[$inst getMaster] getName]
      set role_power [expr {$role_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    }
    set power [expr {$power + $role_power}]
    set text {}
    foreach master [lsort [dict keys $masters]] {
      lappend text "[dict get $masters $master] [string map {sg13g2_ {}} $master]"
    }
    lappend counts [format "%-6s %6.3f mW  %s" $role [expr {$role_power * 1e3}] [join $text {, }]]
  }
  set total_mw [expr {$total_mw + $power * 1e3}]

  # Judge the slew at the clock pins and the fanout of every clock net
  set worst 0.0
  set over 0
  foreach pin $registers {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_limit} {
      incr over
    }
  }
  set memory_worst 0.0
  foreach pin $memories {
    set memory_worst [expr {max($memory_worst, [get_property $pin slew_max])}]
  }
  set fanout 0
  set limit_hits 0
  foreach net $nets {
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[string first "$name " $violations] >= 0} {
        incr limit_hits
      }
    }
  }
  set verdict [expr {$over == 0 && $fanout <= $fanout_limit && $limit_hits == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-9s %5d registers %2d memory pins  power %6.2f mW  slew %.3f ns (%d over %.3f), memories %.3f ns  fanout %d  limit violations %d" \
    $verdict $clock [llength $registers] [llength $memories] [expr {$power * 1e3}] $worst $over $slew_limit \
    $memory_worst $fanout $limit_hits]
  foreach line $counts {
    puts "     $clock $line"
  }
}
puts [format "Clock network power %.2f mW" $total_mw]
report_power

puts "report_clock_network: $failures failed"
exit [expr {$failures > 0}]
