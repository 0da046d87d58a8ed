# Layout picture

# Read a stage and draw it off screen
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set ::picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "doc/images/layout.png"}]
puts "Drawing $database into $::picture"
read_db $database
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/Metal2" visible false
  gui::set_display_controls "Layers/Metal3" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width 800 $::picture
} false
