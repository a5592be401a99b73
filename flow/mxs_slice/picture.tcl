# Layout picture of the routed slice

read_db $::env(SLICE_DATABASE)

# Draw cells, macros and the signal wires on M2 to M5, without fill or supplies
proc draw_picture {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $picture
}

gui::show "draw_picture $::env(SLICE_PICTURE)" false
puts "Picture written to $::env(SLICE_PICTURE)"
