# Layout picture view

# Show cells and macros without the supply straps
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# Write at about 1,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] $::env(PICTURE_PNG)
gui::hide
