read_db $::env(ODB_FILE)

set die [[ord::get_db_block] getDieArea]
set ::image_width [expr {[$die dx] > [$die dy] ? 3200 : 500}]

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::fit
  save_image -width $::image_width $::env(IMAGE_FILE)
} false
