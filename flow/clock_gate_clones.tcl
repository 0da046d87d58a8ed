# Register clock gates by leaf group

source flow/clock_groups.tcl
set block [ord::get_db_block]
set leaf_size 8
set diameter [expr {$::env(CLOCK_LEAF_DIAMETER) * [$block getDbUnitsPerMicron]}]

# Find the register gates
# A register gate drives register clock pins only. Root gates, clocked from the ports, are left alone.
set register_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0} {
    continue
  }
  set registers {}
  set other 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {![[$load getMaster] isBlock] &&
        [get_property [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [$load getName]]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend registers $iterm
    } else {
      incr other
    }
  }
  if {$other == 0} {
    lappend register_gates [list $inst $registers]
  }
}

# Copy each gate once for every group of its registers
# Behind one gate, a bank spread along the frame store's memories took a gated tree of its own four
# levels deep, hung below a leaf of the domain's tree (run r23: 1.0 ns later than the ungated
# registers). Each group of up to eight registers within the leaf diameter gets its own copy of the
# gate instead, with the same enable and test enable, placed at the group's centre. Every gate is
# then a leaf of its domain's tree and drives its registers over one short net.
set copies 0
set copied 0
foreach entry $register_gates {
  lassign $entry gate registers
  set master [$gate getMaster]
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm $registers {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set groups [split_by_count $points $leaf_size $diameter]
  if {[llength $groups] == 1} {
    continue
  }
  incr copied
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [group_centre $group] x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "  %s: %d registers, %d gates" [$gate getName] [llength $registers] [llength $groups]]
}
puts "Copied $copied of [llength $register_gates] register gates $copies times, one gate for each group of registers"

# Connect the copies' supplies and buffer their enables
global_connect
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
