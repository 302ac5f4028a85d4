read_db $::env(ODB_FILE)

set die [[ord::get_db_block] getDieArea]
set ::image_width [expr {[$die dx] > [$die dy] ? 3200 : 500}]

# the routed picture shows the signal layers, the placed one the straps and pins
set ::image_layers {M4 M5}
if {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) ne "place"} {
  set ::image_layers {M2 M3 M4 M5 M6 M7}
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer $::image_layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  if {[llength $::image_layers] > 2} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::fit
  save_image -width $::image_width $::env(IMAGE_FILE)
} false
