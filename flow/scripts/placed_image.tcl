# Placed layout picture

read_db $::env(IMAGE_DB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

# Show cells, macros, pins and the supply straps, without signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 500.0}] $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
