# Memory read registers

# Each SRAM output drives one register of its wrapper, which the RTL means to sit next to the macro. Left
# to the placer, the frame store's read registers went to the far side of the memory pairs, and the
# outputs drove up to 149 fF of detour round the Metal4 blockage against the macros' limit of 64 fF
# (run r08). Every such register is therefore placed here, before global placement, on the free sites
# of the rows in front of its output pin, and kept there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(60.0 * $dbu)}]

# Collect the occupied stretches of every row
# Only the tap cells are placed so far, besides the macros, whose halos hold no rows.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] {}]
}
proc occupy {rows_name lx ly ux uy} {
  upvar $rows_name rows
  dict for {row entry} $rows {
    lassign $entry row_lx row_ly row_ux row_uy site used
    if {$ly < $row_uy && $uy > $row_ly && $lx < $row_ux && $ux > $row_lx} {
      lappend used [list $lx $ux]
      dict set rows $row [list $row_lx $row_ly $row_ux $row_uy $site $used]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  occupy rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free site nearest to a point in one row, or nothing
proc free_site {entry width x reach} {
  lassign $entry row_lx row_ly row_ux row_uy site used
  set start [expr {$row_lx + round(double($x - $row_lx) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $row_lx || $candidate + $width > $row_ux} {
        continue
      }
      set clear 1
      foreach stretch $used {
        lassign $stretch used_lx used_ux
        if {$candidate < $used_ux && $candidate + $width > $used_lx} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Place the register of each output pin in front of it
set placed 0
set unread 0
set skipped {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set macro_centre [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]

  # Order the rows by their distance from the pin edge
  # The pins are on one edge of the macro, and the rows in front of that edge come first.
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    continue
  }
  set pin_y [lindex [[lindex $pins 0] getAvgXY] 2]
  set facing_down [expr {$pin_y < $macro_centre}]
  set candidates {}
  dict for {row entry} $rows {
    lassign $entry row_lx row_ly row_ux row_uy
    if {$row_ux <= [$macro_box xMin] || $row_lx >= [$macro_box xMax]} {
      continue
    }
    if {$facing_down && $row_uy <= [$macro_box yMin]} {
      lappend candidates [list $row [expr {[$macro_box yMin] - $row_uy}]]
    } elseif {!$facing_down && $row_ly >= [$macro_box yMax]} {
      lappend candidates [list $row [expr {$row_ly - [$macro_box yMax]}]]
    }
  }
  set candidates [lmap entry [lsort -integer -index 1 $candidates] {lindex $entry 0}]

  foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins] {
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      incr unread
      continue
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0 || [[$load getMTerm] getName] ne "D"
        || [[[$load getInst] getMaster] findMTerm CLK] eq "NULL"} {
      lappend skipped [$net getName]
      continue
    }
    set register [$load getInst]
    set width [[$register getMaster] getWidth]
    set pin_x [lindex [$iterm getAvgXY] 1]
    set done 0
    foreach row $candidates {
      set entry [dict get $rows $row]
      set x [free_site $entry $width [expr {$pin_x - $width / 2}] $reach]
      if {$x eq ""} {
        continue
      }
      lassign $entry row_lx row_ly
      $register setOrient [$row getOrient]
      $register setLocation $x $row_ly
      $register setPlacementStatus FIRM
      occupy rows $x $row_ly [expr {$x + $width}] [expr {$row_ly + 1}]
      incr placed
      set done 1
      break
    }
    if {!$done} {
      error "No free site in front of [$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Memory read registers: $placed placed in front of their pins, $unread outputs unread"
if {[llength $skipped] > 0} {
  error "Memory outputs without a single register load: [lrange $skipped 0 9]"
}
