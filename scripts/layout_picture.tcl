# Layout picture of npe_slice: macros, placed cells and pin edges

read_db $::env(PICTURE_DB)
set ::picture_file $::env(PICTURE_FILE)
set ::picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}]

# The picture leaves out wires, supplies and fill, so the cells, the banks and the pins stay visible.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::picture_file
} false
if {![file exists $::picture_file]} { error "no picture written to $::picture_file" }
