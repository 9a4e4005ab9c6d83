# Layout picture of the partition, placed or routed

set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "pme_part_place.png"}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
if {![info exists ::env(IMAGE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
# The straps would hide the cells, so the grid layers above M4 stay dark.
foreach layer {M5 M6 V4 V5} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $image
puts "Image: $image"
