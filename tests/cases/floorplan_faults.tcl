# Planted floorplan faults

# Copies the placed database with faults that scripts/check_floorplan.tcl must catch:
#   macros, macro_pairs  an SRAM turned to R90
#   notch_empty          a cell moved into the notch, a row and a signal wire added there
#   pins                 lnk_tx_valid moved to the bottom edge
#   top_layer            a supply strap drawn on TopMetal2
# Run it, then the check on its output, in the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs run \
#     RUN_SCRIPT=tests/cases/floorplan_faults.tcl
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs run \
#     RUN_SCRIPT=scripts/check_floorplan.tcl PLACED_DB=build/orfs/faults.odb
# The check must end with "check_floorplan: 5 failed".

set source "$::env(RESULTS_DIR)/3_place.odb"
set target [file join [file dirname [file dirname [file dirname [file dirname $::env(RESULTS_DIR)]]]] faults.odb]
puts "Planting faults in a copy of $source"
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Turn one memory
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to R90"
    break
  }
}

# Move a cell and add a row into the notch
set cell [lindex [$block getInsts] end]
$cell setPlacementStatus PLACED
$cell setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
puts "Moved [$cell getName] into the notch"
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block planted_row $site [expr {50 * $dbu}] [expr {200 * $dbu}] R0 HORIZONTAL 100 [$site getWidth]
puts "Added a row in the notch"
set net [[$cell findITerm [[lindex [[$cell getMaster] getMTerms] 0] getName]] getNet]
if {$net eq "NULL" || [$net getWire] ne "NULL"} {
  set net [lindex [$block getNets] 0]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint [expr {300 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {300 * $dbu}] [expr {400 * $dbu}]
$encoder end
puts "Drew a wire of [$net getName] through the notch"

# Move a link pin to the bottom edge
set pin [lindex [[$block findBTerm lnk_tx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {1200 * $dbu}] 0 [expr {1200 * $dbu + 200}] [expr {1 * $dbu}]
puts "Moved lnk_tx_valid to the bottom edge"

# Draw a strap on TopMetal2
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {1000 * $dbu}] [expr {900 * $dbu}] \
  [expr {1500 * $dbu}] [expr {905 * $dbu}] STRIPE
puts "Drew a VDD strap on TopMetal2"

write_db $target
puts "Wrote $target"
