# Supply geometry for the current density check

# Run by scripts/check_current_density.py, which names the database, the nets and the output file:
#   CURRENT_DENSITY_ODB=... CURRENT_DENSITY_NETS="VDD VSS" CURRENT_DENSITY_GEOMETRY=... \
#     openroad -no_init -exit scripts/check_current_density.tcl
# Coordinates are written in database units.

foreach name {CURRENT_DENSITY_ODB CURRENT_DENSITY_NETS CURRENT_DENSITY_GEOMETRY} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CURRENT_DENSITY_ODB)]} {
  puts "Error: no database $::env(CURRENT_DENSITY_ODB)"
  exit 1
}

# Read the database
puts "Reading $::env(CURRENT_DENSITY_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CURRENT_DENSITY_ODB)
set block [[$db getChip] getBlock]
set output [open $::env(CURRENT_DENSITY_GEOMETRY).part w]
puts $output "dbu [$block getDbUnitsPerMicron]"

# Boxes of a via on each layer, moved to where the via stands
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [[$box getTechLayer] getName] [$box getTechLayer] \
      [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
  return $boxes
}

set masters {}
foreach net_name $::env(CURRENT_DENSITY_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "Error: no net $net_name"
    exit 1
  }
  set counts [dict create wire 0 via 0 pin 0 iterm 0]

  # Write the special wires and the cut arrays of their vias
  # A via's own enclosures are written as wires too, because they join the metal of the layers it connects.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDirection] == $::odb::dbSBox_OCTILINEAR} {
        puts "Error: $net_name has a 45 degree wire, which this check does not read"
        exit 1
      }
      if {![$box isVia]} {
        puts $output "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        dict incr counts wire
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach {layer_name layer xl yl xh yh} [via_boxes $via $x $y] {
        if {[$layer getType] eq "CUT"} {
          dict incr cuts $layer_name
        } else {
          puts $output "wire $net_name $layer_name $xl $yl $xh $yh enclosure"
        }
      }
      dict for {layer_name count} $cuts {
        puts $output "via $net_name $layer_name $count [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$via getName]"
      }
      dict incr counts via
    }
  }

  # Write the block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box isVia]} {
          continue
        }
        puts $output "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin"
        dict incr counts pin
      }
    }
  }

  # Write the supply pins of cells and macros
  # Each master's pin shapes are written once, and each instance with its orientation and origin.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set term [$iterm getMTerm]
    set key "[$master getName]/[$term getName]"
    if {![dict exists $masters $key]} {
      dict set masters $key 1
      set kind [expr {[$master isBlock] ? "macro" : "cell"}]
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} {
            continue
          }
          puts $output "mterm $kind [$master getName] [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    set transform [$inst getTransform]
    puts $output "iterm $net_name [$master getName] [$term getName] [$transform getOrient] [$transform getOffset] [$inst getName]"
    dict incr counts iterm
  }
  puts "$net_name: [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] pin shapes, [dict get $counts iterm] instance pins"
}

# Publish the file whole
close $output
file rename -force $::env(CURRENT_DENSITY_GEOMETRY).part $::env(CURRENT_DENSITY_GEOMETRY)
puts "Wrote $::env(CURRENT_DENSITY_GEOMETRY)"
