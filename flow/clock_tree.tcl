# Clock tree loads and root gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every register gate a leaf group of its own
source flow/clock_gate_clones.tcl

# Sort the loads of a clock net
# A load is a memory clock pin, a register clock pin, or the clock pin of a clock gate, whose output
# net carries the clock on.
proc clock_loads {net} {
  set loads [dict create registers {} memories {} gates {}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend loads memories $iterm
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      dict lappend loads registers $iterm
    } else {
      dict lappend loads gates $inst
    }
  }
  return $loads
}

# Output net of a clock gate
proc gated_net {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "Clock gate [$gate getName] drives nothing"
}

# Keep the gate out of the notch and off the memories
set core_box [$block getCoreArea]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] - - notch_ux notch_uy
set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set keepouts [list [list 0 0 [expr {$notch_ux + $margin}] [expr {$notch_uy + $margin}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Walk each domain from its clock port
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_name $port]]
  set pin_box [$bterm getBBox]
  set root_loads [clock_loads [$bterm getNet]]
  set free [llength [dict get $root_loads registers]]
  if {[llength [dict get $root_loads gates]] != 1} {
    error "Clock $name reaches [llength [dict get $root_loads gates]] root gates, expected one"
  }
  set root [lindex [dict get $root_loads gates] 0]

  # Count the registers below every gate of the domain
  set pending [list $root]
  set gates {}
  set registers 0
  set memories 0
  while {[llength $pending]} {
    set pending [lassign $pending gate]
    set loads [clock_loads [gated_net $gate]]
    lappend gates [list [$gate getName] [llength [dict get $loads registers]]]
    incr registers [llength [dict get $loads registers]]
    incr memories [llength [dict get $loads memories]]
    lappend pending {*}[dict get $loads gates]
  }

  # Place the root gate where its tree starts
  # The tree builder roots the gated tree at the centre of the gate's loads and moves the gate there,
  # so the trunk from the clock pin runs straight to that point. The gate is placed there first, clear
  # of the notch and the memories, so that the trunk is the shortest that the pin allows.
  set xs {}
  set ys {}
  set loads [clock_loads [gated_net $root]]
  foreach iterm [concat [dict get $loads registers] [dict get $loads memories]] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach gate [dict get $loads gates] {
    lassign [$gate getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set moves {}
      foreach move [list [list [expr {$lx - $x}] 0] [list [expr {$ux - $x}] 0] [list 0 [expr {$ly - $y}]] [list 0 [expr {$uy - $y}]]] {
        set new_x [expr {$x + [lindex $move 0]}]
        set new_y [expr {$y + [lindex $move 1]}]
        if {$new_x >= [$core_box xMin] && $new_x <= [$core_box xMax] && $new_y >= [$core_box yMin] && $new_y <= [$core_box yMax]} {
          lappend moves $move
        }
      }
      set move [lindex [lsort -integer -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
      }}} $moves] 0]
      set x [expr {$x + [lindex $move 0]}]
      set y [expr {$y + [lindex $move 1]}]
    }
  }
  $root setLocation [expr {$x - [[$root getMaster] getWidth] / 2}] [expr {$y - [[$root getMaster] getHeight] / 2}]
  $root setPlacementStatus PLACED
  set trunk [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]

  puts [format "Clock %s: %d registers and %d memory pins below %d gates, %d free-running registers" \
    $name $registers $memories [llength $gates] $free]
  puts [format "  root gate %s at %.1f %.1f um, trunk from the pin %.0f um" [$root getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $trunk]
  foreach gate [lrange $gates 1 end] {
    puts "  register gate [lindex $gate 0] clocks [lindex $gate 1] registers"
  }
}
