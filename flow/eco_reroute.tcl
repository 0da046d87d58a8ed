# Nets that a timing ECO routes again

# Sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Net of a pin that a timing report names
# The report names an instance with brackets as the database does, but without their escapes.
proc pin_net {block name} {
  set index [string last / $name]
  if {$index < 0} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst_name [string range $name 0 [expr {$index - 1}]]
  set term [string range $name [expr {$index + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
  }
  return "NULL"
}

# Each net's pins and each cell's place and size
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $nets $cells]
}

# Unroute the nets that changed since a snapshot
# A net whose pins changed, or that touches a cell that moved or was resized, loses its wires and is
# routed again. So does every net on a macro pin or a block pin, because the router's stored access to
# these off-grid pins has diagonal pieces, which it cannot read back (DRT-1010), and every net that the
# routing report DRC_REPORT names, such as shorts that the router left and no longer moves (run r13).
proc eco_unroute_changed {before_nets before_cells drc_report} {
  set block [ord::get_db_block]
  set changed {}

  # Find nets on changed cells and nets with changed pins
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

  # Add nets on macro pins and block pins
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

  # Add nets that the routing report names
  set left 0
  set report [open $drc_report]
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
  puts "ECO: $left more nets from the routing report's violations"

  # Take their wires off
  set unrouted 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "ECO: [dict size $changed] nets changed or on off-grid pins, $unrouted of them unrouted"
}

# Route again, repair antennas and fill
# The antenna repair runs up to the flow's number of rounds: after one round, two nets were still over
# the rule (run r27, trial H).
proc eco_route_and_fill {drc_report antenna_report} {
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
