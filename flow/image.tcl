source flow/util.tcl

read_db $build/3_2_detail_place.odb

# placement view: cells, macros, pins and the M5 and M6 straps
proc draw_placement {} {
  global reports
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M2 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1600 $reports/placed.png
}

# The gui runs the view and closes again, so this works in batch.
gui::show draw_placement false
