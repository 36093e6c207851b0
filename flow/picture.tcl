read_db $::env(PICTURE_ODB)

# VIEW
# Cells, macros, blockages and the supply straps, with the signal and clock
# wires only where PICTURE_WIRES is set. The GUI draws only from its own
# event loop, so the view is a procedure that gui::show runs.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set resolution 0.1
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution $::env(PICTURE)
}
gui::show draw_picture false
