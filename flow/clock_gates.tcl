# Root clock gate placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] - - notch_ux notch_uy
set margin_x [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set margin_y [expr {[[$block getCoreArea] yMin] - [[$block getDieArea] yMin]}]

# Move each gate to the centre of the registers it clocks
# The tree is built below the gate, so a gate at the centre keeps the insertion delay even across the
# domain. A centre inside the notch is moved to the nearest row edge of the L.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$sink getInst]
    if {$inst eq $gate || [[$inst getMaster] isBlock] || ![$sink isInputSignal]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr registers
  }
  if {$registers == 0} {
    error "Clock gate [$gate getName] clocks no register"
  }
  set x [expr {round($sum_x / $registers)}]
  set y [expr {round($sum_y / $registers)}]
  if {$x < $notch_ux + $margin_x && $y < $notch_uy + $margin_y} {
    if {$notch_ux + $margin_x - $x < $notch_uy + $margin_y - $y} {
      set x [expr {$notch_ux + $margin_x}]
    } else {
      set y [expr {$notch_uy + $margin_y}]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Clock gate %s: %d registers, centre %.1f %.1f um" [$gate getName] $registers \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
