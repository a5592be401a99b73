# Layout picture of the placed top

read_db $::env(TOP_DATABASE)

# Draw the slices and the placement density of the spine and the strips
proc draw_picture { picture } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 1000.0 }] $picture
}

gui::show "draw_picture $::env(TOP_PICTURE)" false
puts "Picture written to $::env(TOP_PICTURE)"
