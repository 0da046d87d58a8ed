# TopMetal1 tracks under the supply stripes, for the global router

# Block the TopMetal1 tracks that a supply stripe takes, for global routing only
# The core grid's TopMetal1 stripes are 2.2 um wide, and the layer's tracks lie 3.28 um apart. A stripe
# between two track lines covers neither line, so the global router counts both tracks as free, while a
# wire on either would come within the layer's spacing of the stripe. In a routing cell 7.2 um wide, that
# is every TopMetal1 track of the cell, and over a memory TopMetal1 is the only upright layer: the
# timing ECO's router then held a frame store net on a stripe over u_fs_ram_1 for ten rounds (run r27).
# Each stripe therefore gets a routing blockage that reaches half a wire and one spacing further on each
# side, so that it covers the line of every track that it takes. The detailed router sees the stripes
# themselves, and the blockages are removed before it runs.
proc stripe_blockage_boxes {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
          if {[$wire getDX] > [$wire getDY]} {
            error "A TopMetal1 supply wire of [$net getName] is not upright"
          }
          lappend boxes [list [expr {[$wire xMin] - $reach}] [$wire yMin] \
            [expr {[$wire xMax] + $reach}] [$wire yMax]]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "No TopMetal1 supply stripe found"
  }
  return $boxes
}

proc stripe_blockages_add {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set boxes [stripe_blockage_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "Blocked the TopMetal1 tracks of [llength $boxes] supply stripes for global routing"
}

proc stripe_blockages_remove {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach box [stripe_blockage_boxes] {
    dict set boxes $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "TopMetal1"} {
      continue
    }
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $boxes]} {
    error "Removed $removed TopMetal1 stripe blockages of [dict size $boxes]"
  }
  puts "Removed the $removed TopMetal1 stripe blockages before detailed routing"
}
