# Hand-off abstract of the L

set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $views/vostok_dcv_box.lef

# Describe the L
# The abstract blocks the whole bounding box, notch included. The notch holds no row, wire or supply
# shape, so each blockage is cut to the two rectangles of the L, and an OVERLAP polygon gives the
# outline to the chip's placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) - - notch_x notch_y
set box_rect [format "RECT  0 0 %g %g ;" $width $height]
set leg_rects [format "RECT  %g 0 %g %g ;\n     RECT  0 %g %g %g ;" \
  $notch_x $width $height $notch_y $notch_x $height]
set overlap [format "    LAYER OVERLAP ;\n     POLYGON  %g 0 %g 0 %g %g 0 %g 0 %g %g %g ;\n" \
  $notch_x $width $width $height $height $notch_y $notch_x $notch_y]

set input [open $views/vostok_dcv_box.lef]
set text [read $input]
close $input
set blockages [regexp -all -- [string map {. \\.} $box_rect] $text]
if {$blockages == 0} {
  error "The abstract has no bounding-box blockage ($box_rect)"
}
set text [string map [list $box_rect $leg_rects] $text]
if {![regsub {(\n  OBS\n)} $text "\\1$overlap" text]} {
  error "The abstract has no OBS section"
}
set output [open $views/vostok_dcv.lef w]
puts -nonewline $output $text
close $output
file delete $views/vostok_dcv_box.lef
puts [format "Wrote %s/vostok_dcv.lef: L of %.2f x %.2f um less a %.2f x %.2f um notch, %d layers cut" \
  $views $width $height $notch_x $notch_y $blockages]
