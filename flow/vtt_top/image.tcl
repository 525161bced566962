read_db $::env(VTT_ODB)

# PICTURE
# VTT_IMAGE_RESOLUTION microns a pixel, two by default, which keeps the 5 mm die near 2,500 pixels wide.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set resolution 2.0
if {[info exists ::env(VTT_IMAGE_RESOLUTION)]} {
  set resolution $::env(VTT_IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(VTT_IMAGE)
