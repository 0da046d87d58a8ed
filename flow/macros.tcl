# Memory placement

# The flow sources this file inside a procedure, so what place_memory reads is global
global memories core_lx core_ly row site dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
lassign $::env(MACRO_PLACE_HALO) halo
set channel $::env(SRAM_CHANNEL)
set row 3.78
set site 0.48

# Find the memories by master and name them by wrapper
set memories {}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {^(u_(fs|est|res)_ram_[0-3])[./]} [$inst getName] -> wrapper]} {
      error "Memory [$inst getName] is in no known wrapper"
    }
    dict set memories $wrapper $inst
    incr found
  }
  puts "Memories: $found of $master"
}
if {[dict size $memories] != 8} {
  error "Expected 8 memories, found [dict size $memories]"
}

# Place one memory with its lower left corner on the row and site grid
# place_macro would shift the memory to put a few of its pins on tracks, past the core's edge, so the
# database is set directly.
proc place_memory {wrapper x y orient} {
  global memories core_lx core_ly row site dbu
  set inst [dict get $memories $wrapper]
  set x [expr {$core_lx + round(($x - $core_lx) / $site) * $site}]
  set y [expr {$core_ly + round(($y - $core_ly) / $row) * $row}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Memories: %-12s %s at %.2f %.2f" $wrapper $orient $x $y]
}

# Stack the two-port memories at the top left
# Estimate and residual pairs face each other across their channels, which open east toward the
# correlator. Their pins are on the bottom edge, so the upper memory of a pair is R0 and the lower MX.
set height [expr {[[[dict get $memories u_est_ram_0] getMaster] getHeight] / double($dbu)}]
set y [expr {floor(($core_uy - $height - $core_ly) / $row) * $row + $core_ly}]
place_memory u_est_ram_0 $core_lx $y R0
set y [expr {$y - $channel - $height}]
place_memory u_est_ram_1 $core_lx $y MX
set y [expr {$y - 2 * $halo - $height}]
place_memory u_res_ram_0 $core_lx $y R0
set y [expr {$y - $channel - $height}]
place_memory u_res_ram_1 $core_lx $y MX

# Place the frame store pairs at the top and bottom right
# Their channels open west toward the frame store controller.
set master [[dict get $memories u_fs_ram_0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set x [expr {floor(($core_ux - $width - $core_lx) / $site) * $site + $core_lx}]
set y [expr {floor(($core_uy - $height - $core_ly) / $row) * $row + $core_ly}]
place_memory u_fs_ram_2 $x $y R0
place_memory u_fs_ram_3 $x [expr {$y - $channel - $height}] MX
place_memory u_fs_ram_0 $x $core_ly MX
place_memory u_fs_ram_1 $x [expr {$core_ly + $height + $channel}] R0

# Keep rows out of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo
