# Block outline from the L's core area

# Usage: tclsh flow/outline.tcl L_CORE_AREA_UM2 ASPECT NOTCH_WIDTH NOTCH_HEIGHT MARGIN
# Prints the die, core and notch rectangles (x1 y1 x2 y2 each, in um).
lassign $argv area aspect notch_width notch_height margin
set site 0.48
set row 3.78

# Round the margin up to whole sites and rows
# The floorplan puts the core's corner on the site and row grid of the die, and the notch's rows must
# end on that grid too.
set margin_x [expr {ceil($margin / $site) * $site}]
set margin_y [expr {ceil($margin / $row) * $row}]

# Solve for the die height
# The core L is the die's L shrunk by the margins on every edge, so its area is
# (W - 2mx)(H - 2my) - fw W fh H with W = aspect H.
set a [expr {$aspect - $notch_width * $notch_height * $aspect}]
set b [expr {-2.0 * ($margin_y * $aspect + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {$aspect * $height}]

# Snap the core to whole rows and sites
set core_width [expr {round(($width - 2.0 * $margin_x) / $site) * $site}]
set core_height [expr {round(($height - 2.0 * $margin_y) / $row) * $row}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# Snap the notch corner so that its edges fall on site and row boundaries
set notch_x [expr {round($notch_width * $die_width / $site) * $site}]
set notch_y [expr {round($notch_height * $die_height / $row) * $row}]

set format {%.3f %.3f %.3f %.3f}
puts [format $format 0 0 $die_width $die_height]
puts [format $format $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format $format 0 0 $notch_x $notch_y]
