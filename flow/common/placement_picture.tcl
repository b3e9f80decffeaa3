# Placement picture for run records

read_db $::env(PICTURE_ODB)
set picture_height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

# Draw cells and macros without wires or fill
# save_image needs the viewer running, so the drawing runs inside gui::show.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$::picture_height / 450.0}] $::env(PICTURE_PNG)
} false
