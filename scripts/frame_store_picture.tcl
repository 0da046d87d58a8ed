# Frame store placement picture

# Read a placed stage and draw the frame store's cells over the outline
# Frame store control and datapath cells are drawn in one colour and the memory wrappers' read registers
# in another, with signal wires left out, so that their place against the SRAM pairs shows.
set database $::env(PICTURE_DB)
set picture $::env(PICTURE_PNG)
puts "Drawing the frame store of $database into $picture"
read_db $database
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "u_frame_store/*" -highlight 0
  select -type Inst -name "u_fs_ram_*/*" -filter "Master=sg13g2_*" -highlight 1
  gui::clear_selections
  save_image -width 800 $picture
} false
