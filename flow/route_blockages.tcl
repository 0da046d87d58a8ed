# Memories before global routing

# Let legalization move the memory read registers
# They are FIRM from before global placement, so that the placer leaves them in front of their SRAM
# pins (flow/memory_registers.tcl). Repair at global route upsized one into its neighbour, and the
# detailed placer, which moves no FIRM cell, left the overlap and stopped the stage (run r30). From here
# on they are PLACED, and legalization moves such a register by a site or two.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released memory read registers for legalization"

# Protect the memory pins from antenna charge (flow/memory_diodes.tcl)
source flow/memory_diodes.tcl

# Keep signal wires off Metal4 over each SRAM
# The macros' supply pins run upright on Metal4 across their whole height, with the Metal5 straps'
# vias on them. Signal wires that the global router sent between those pins broke spacing and shorted
# to them by the thousand in detailed routing, so wires cross a memory on Metal5 and TopMetal1 only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blockages
}
if {$blockages == 0} {
  error "No memory to block"
}
puts "Blocked Metal4 over $blockages memories"

# Block the TopMetal1 tracks under the supply stripes until detailed routing (flow/stripe_blockages.tcl)
source flow/stripe_blockages.tcl
stripe_blockages_add
