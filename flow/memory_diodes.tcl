# Antenna diodes at the memories

# The SRAM LEF gives each pin only its share of the macro's gates and metal, and the metal inside the
# macro already takes up to 41% of the antenna limit. Nets into a memory broke the rule in the GDS while
# check_antennas passed them, and so can the nets from a memory output, whose driver joins only on the
# pin's layer. Every memory input therefore gets a diode in front of its pin, and every gate that a
# memory output drives gets one beside it. They go in before global routing, so that the routers
# treat them as any other pin of their nets.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "No sg13g2_antennanp in the libraries"
}

# Find the first row outside a memory's pin edge
# The pins of every memory lie along one edge, below it in R0 and above it in MX, and the halo keeps
# the rows back from it.
proc pin_edge_row_y {block macro pins_below} {
  set box [$macro getBBox]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_below && [$row_box yMax] <= [$box yMin]} {
      if {$best eq "" || [$row_box yMin] > $best} {
        set best [$row_box yMin]
      }
    } elseif {!$pins_below && [$row_box yMin] >= [$box yMax]} {
      if {$best eq "" || [$row_box yMin] < $best} {
        set best [$row_box yMin]
      }
    }
  }
  if {$best eq ""} {
    error "No row in front of the pins of [$macro getName]"
  }
  return $best
}

# Add one diode on a net, at a point that legalization then moves to a free site
proc add_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set inputs 0
set sinks 0
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$macro getBBox]
  set pins_below [expr {[$macro getOrient] eq "R0"}]
  set row_y [pin_edge_row_y $block $macro $pins_below]

  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Put a diode in front of each input pin
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      add_diode $block $diode_master "memory_diode_in_$inputs" $net $x $row_y
      incr inputs
      continue
    }

    # Put a diode beside each gate that an output drives
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        set location [[$sink getInst] getLocation]
        add_diode $block $diode_master "memory_diode_out_$sinks" $net [lindex $location 0] [lindex $location 1]
        incr sinks
      }
    }
  }
}
if {$macros == 0} {
  error "No memory to protect"
}
puts "Memory diodes: $inputs at the inputs and $sinks at the gates driven by the outputs of $macros memories"

# Join the diodes to the supplies and legalize them
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
