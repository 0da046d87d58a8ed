# Floorplan and scan check

# Run it in the flow's environment, which names the databases and settings:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs run \
#     RUN_SCRIPT=scripts/check_floorplan.tcl
# FLOORPLAN_DB and PLACED_DB override the flow's 2_floorplan.odb and 3_place.odb.

set failures 0

# Print a verdict and count the failures
proc report {verdict name detail} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {name ok detail} {
  report [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

# Overlap of two boxes with a positive area
proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

# Database units to microns
proc microns {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

# Settings
foreach name {RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER BLOCK_TOP_LAYER MACRO_PLACE_HALO SRAM_CHANNEL
              BLOCK_ASPECT NOTCH_WIDTH NOTCH_HEIGHT} {
  if {![info exists ::env($name)]} {
    puts "FAIL settings: $name is not set, so run the check through the flow's make"
    exit 1
  }
}
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Read both databases
foreach {kind path} [list floorplan $floorplan_path placed $placed_path] {
  if {![file exists $path]} {
    puts "FAIL database: $path is missing"
    exit 1
  }
  puts "Reading the $kind database $path"
  set db($kind) [odb::dbDatabase_create]
  odb::read_db $db($kind) $path
  set block($kind) [[$db($kind) getChip] getBlock]
}
set tech [$db(placed) getTech]
set dbu [$block(placed) getDbUnitsPerMicron]
set manufacturing_grid [$tech getManufacturingGrid]

# Outline
# The die is the bounding box of the L. The notch is measured from the die by the configured fractions.
set die [$block(placed) getDieArea]
set core [$block(placed) getCoreArea]
set width [$die dx]
set height [$die dy]
set aspect [expr {double($width) / $height}]
judge outline [expr {abs($aspect / $::env(BLOCK_ASPECT) - 1) <= 0.01}] \
  "die [microns $width] x [microns $height] um, aspect [format %.3f $aspect] (target $::env(BLOCK_ASPECT))"
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set notch_ux [expr {[$die xMin] + round($::env(NOTCH_WIDTH) * $width)}]
set notch_uy [expr {[$die yMin] + round($::env(NOTCH_HEIGHT) * $height)}]
set row_height [[[lindex [$block(placed) getRows] 0] getSite] getHeight]

# Find the notch's blockage
# The flow puts the notch corner on the site and row grid, so the blockage may be up to a row away from
# the fractions. The check goes on with the blockage's corner.
set blockage_box {}
foreach blockage [$block(placed) getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set blockage_box $box
  }
}
if {$blockage_box eq ""} {
  report FAIL notch_blockage "no hard placement blockage from the die's lower left corner"
} else {
  set found_ux [$blockage_box xMax]
  set found_uy [$blockage_box yMax]
  set ok [expr {abs($found_ux - $notch_ux) <= $row_height && abs($found_uy - $notch_uy) <= $row_height}]
  judge notch_blockage $ok "hard blockage to [microns $found_ux] x [microns $found_uy] um (target [microns $notch_ux] x [microns $notch_uy])"
  if {$ok} {
    set notch_ux $found_ux
    set notch_uy $found_uy
  }
}

# The core's L leaves the margin around the notch too
set keep_ux [expr {$notch_ux + $margin_x}]
set keep_uy [expr {$notch_uy + $margin_y}]
set l_area [expr {double([$core dx]) * [$core dy] - double($keep_ux - [$core xMin]) * ($keep_uy - [$core yMin])}]
puts "Core L: [format %.0f [expr {$l_area / $dbu / $dbu}]] um2, notch [microns $notch_ux] x [microns $notch_uy] um"

# Utilization over the L, on the floorplan database after scan replacement
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$block(floorplan) getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^sg13g2_df} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set needed [expr {($cell_area + $macro_area) / 0.52 / $dbu / $dbu}]
judge utilization [expr {abs($utilization - 52.0) <= 1.0}] \
  [format "%.2f%% over the L (cells %.0f um2, macros %.0f um2, and L_CORE_AREA_UM2 = %.0f gives 52%%)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $needed]
judge scan_replaced [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] flip-flops without scan [lrange $plain_flops 0 4]"

# Notch empty
set inside {}
foreach row [$block(placed) getRows] {
  if {[overlaps [$row getBBox] [$die xMin] [$die yMin] $keep_ux $keep_uy]} {
    lappend inside "row [$row getName]"
  }
}
foreach inst [$block(placed) getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] [$die xMin] [$die yMin] $notch_ux $notch_uy]} {
    lappend inside "instance [$inst getName]"
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block(placed) getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box [$die xMin] [$die yMin] $notch_ux $notch_uy]} {
        lappend inside "supply shape of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$x < $notch_ux && $y < $notch_uy} {
          lappend inside "wire of [$net getName]"
          break
        }
      }
    }
  }
}
foreach bterm [$block(placed) getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box [$die xMin] [$die yMin] $notch_ux $notch_uy]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
judge notch_empty [expr {[llength $inside] == 0}] "[llength $inside] objects in the notch [lrange $inside 0 4]"

# Routing obstructions over the notch on every layer the block uses
set top_level [[$tech findLayer $::env(BLOCK_TOP_LAYER)] getRoutingLevel]
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set covered 0
  foreach obstruction [$block(placed) getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]
        && [$box xMax] >= $notch_ux && [$box yMax] >= $notch_uy} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$layer getName]
  }
}
judge notch_obstructions [expr {[llength $missing] == 0}] "layers without an obstruction over the notch: $missing"

# Macros
# Legal: placed and fixed, inside the core, on the manufacturing grid, R0 or MX, apart by two halos, and
# with no row or cell inside a halo.
set macros {}
foreach inst [$block(placed) getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus]"
  }
  if {[$macro getOrient] ni {R0 MX}} {
    lappend problems "$name is [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  set halo_lx [expr {[$box xMin] - round($halo_x * $dbu)}]
  set halo_ly [expr {[$box yMin] - round($halo_y * $dbu)}]
  set halo_ux [expr {[$box xMax] + round($halo_x * $dbu)}]
  set halo_uy [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] $halo_lx $halo_ly $halo_ux $halo_uy]} {
      lappend problems "[$other getName] is inside the halo of $name"
    }
  }
  foreach row [$block(placed) getRows] {
    if {[overlaps [$row getBBox] $halo_lx $halo_ly $halo_ux $halo_uy]} {
      lappend problems "row [$row getName] enters the halo of $name"
      break
    }
  }
}
judge macros [expr {[llength $macros] == 8 && [llength $problems] == 0}] \
  "[llength $macros] macros, halo $halo_x um [lrange $problems 0 4]"

# Facing pairs
# Each R0 memory has an MX memory of its kind below it, across a channel of about SRAM_CHANNEL, so that
# both pin edges face the channel. Every memory belongs to one pair.
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set paired {}
foreach upper $macros {
  foreach lower $macros {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    if {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && [$upper getMaster] eq [$lower getMaster]
        && [$top xMin] == [$bottom xMin] && abs($gap - $channel) <= 0.1 * $channel} {
      lappend paired $upper $lower
    }
  }
}
set unpaired {}
foreach macro $macros {
  if {$macro ni $paired} {
    lappend unpaired [$macro getName]
  }
}
judge macro_pairs [expr {[llength $unpaired] == 0}] "memories outside a facing pair: $unpaired"

# Pins on their sides
# Ingest and the acquisition controls sit on the notch's inner edges within 300 um of its corner, the link
# on top, gate and core on the right, test at the bottom of the right leg. Each domain's reset and stop
# pins lie within 50 um of its clock, and the supply pins are on TopMetal1.

# Edge that a pin shape touches
proc side_of {box} {
  global die notch_ux notch_uy
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin] && [$box xMin] >= $notch_ux} { return bottom_right }
  if {[$box yMin] == $notch_uy && [$box xMax] <= $notch_ux} { return notch }
  if {[$box xMin] == $notch_ux && [$box yMax] <= $notch_uy} { return notch }
  return none
}
set rules {
  {lnk_* top} {clk_link top} {*_link* top}
  {gate_* right} {clk_gate right} {*_gate* right}
  {clk_core right} {*_core* right} {core_busy right} {rst_por_n right}
  {ing_* notch} {clk_acq notch} {*_acq* notch}
  {test_mode bottom_right} {scan_* bottom_right}
}
set wrong {}
set position {}
foreach bterm [$block(placed) getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set want ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set want [lindex $rule 1]
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box]
  if {$want eq "" || $side ne $want} {
    lappend wrong "$name on $side (want $want)"
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level > $top_level} {
    lappend wrong "$name on [[$box getTechLayer] getName]"
  }
  dict set position $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach domain {core acq gate link} {
  lassign [dict get $position clk_$domain] clock_x clock_y
  foreach name [list rst_${domain}_n stop_req_$domain stop_ack_$domain] {
    lassign [dict get $position $name] x y
    if {hypot($x - $clock_x, $y - $clock_y) > 50 * $dbu} {
      lappend wrong "$name is [microns [expr {hypot($x - $clock_x, $y - $clock_y)}]] um from clk_$domain"
    }
  }
}
foreach name [dict keys $position ing_*] {
  lassign [dict get $position $name] x y
  if {hypot($x - $notch_ux, $y - $notch_uy) > 300 * $dbu} {
    lappend wrong "$name is more than 300 um from the notch corner"
  }
}
judge pins [expr {[llength $wrong] == 0}] "[dict size $position] signal pins [lrange $wrong 0 5]"

# Routing layers
# Signals stay within Metal1 to TopMetal1, and nothing at all is drawn on TopMetal2.
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set ok [expr {$::env(BLOCK_TOP_LAYER) eq "TopMetal1" && $signal_top <= $top_level
  && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}]
judge routing_settings $ok "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), BLOCK_TOP_LAYER $::env(BLOCK_TOP_LAYER)"
set above {}
foreach net [$block(placed) getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "supply shape of [$net getName] on [$layer getName]"
      }
    }
  }
}
foreach obstruction [$block(placed) getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend above "obstruction on [$layer getName]"
  }
}
judge top_layer [expr {[llength $above] == 0}] "[llength $above] shapes above $::env(BLOCK_TOP_LAYER) [lrange $above 0 3]"

# Scan chains
# A chain runs from scan_in[k] through the scan inputs (SCD) of flip-flops of one clock to scan_out[k],
# and never ends on a synchronizer's first stage.

# Clock port or other source of a pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Scan inputs and output ports that a net reaches, through buffers and delay cells
# Repair can buffer a scan connection together with functional loads, so the whole buffer tree of an
# output is searched rather than the first buffer found on it.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Synchronizer first stage: D from a port, a tie cell or a flip-flop of another clock, through buffers
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return [expr {[clock_source [$driver findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set stitched 0
foreach bterm [$block(placed) getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [scan_loads [$bterm getNet]]] > 0} {
    incr stitched
  }
}
if {$stitched == 0} {
  report SKIP chains "scan_in drives no flip-flop yet, so there is no chain to trace before stitching"
} else {
  # Follow each chain from its scan_in to the port it reaches
  set broken {}
  set visited {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block(placed) findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set end ""
    set last ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] > 1} {
        set end "a fork into [llength $flops] scan inputs"
        break
      }
      if {[llength $flops] == 0} {
        set end [lindex $ports 0 1]
        if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
          set end "scan_out\[$chain\]"
        }
        break
      }
      set next [lindex $flops 0 1]
      if {[dict exists $visited $next]} {
        set end "a loop or a shared flip-flop at [$next getName]"
        break
      }
      dict set visited $next $chain
      set last $next
      incr length
      dict set clocks [clock_source [$next findITerm CLK]] 1
      set net [[$next findITerm Q] getNet]
    }
    set ends [expr {$end eq "scan_out\[$chain\]"}]
    if {$last ne "" && [first_stage $last]} {
      lappend broken "chain $chain ends on the synchronizer first stage [$last getName]"
    } elseif {!$ends || [dict size $clocks] != 1} {
      lappend broken "chain $chain: $length flip-flops, clocks [dict keys $clocks], ends at '$end'"
    } else {
      puts "Chain $chain: $length flip-flops on [dict keys $clocks]"
    }
  }

  # Every scan flip-flop lies on exactly one chain
  set outside 0
  foreach inst [$block(placed) getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $visited $inst]} {
      incr outside
    }
  }
  if {$outside > 0} {
    lappend broken "$outside scan flip-flops on no chain"
  }
  judge chains [expr {[llength $broken] == 0}] "[dict size $visited] flip-flops on 8 chains $broken"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
