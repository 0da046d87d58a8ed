# Converter notch

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}] notch_lx notch_ly notch_ux notch_uy
set margin_x [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set margin_y [expr {[[$block getCoreArea] yMin] - [[$block getDieArea] yMin]}]

# Cut the rows back to the L
# Rows keep the core margins from the notch's inner edges, as they do from the die's outer edges.
set keep_ux [expr {$notch_ux + $margin_x}]
set keep_uy [expr {$notch_uy + $margin_y}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_uy || [$box xMin] >= $keep_ux} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {([$box xMax] - $keep_ux) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $keep_ux $y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr removed
}
puts "Notch: cut $removed rows back to x = [expr {$keep_ux / double($dbu)}] um"

# Block placement in the notch
odb::dbBlockage_create $block $notch_lx $notch_ly $notch_ux $notch_uy

# Obstruct every routing layer of the block over the notch
set top_level [[$tech findLayer $::env(BLOCK_TOP_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  odb::dbObstruction_create $block $layer $notch_lx $notch_ly $notch_ux $notch_uy
  puts "Notch: obstruction on [$layer getName]"
}
