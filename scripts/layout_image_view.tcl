# View settings for the placement picture, sourced inside the viewer
gui::clear_highlights -1
gui::clear_selections
gui::fit
# cells and their layers only: no wires, guides, access points, tracks or heat maps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# colour cells by their place in the hierarchy
gui::set_display_controls "Misc/Module view" visible true

# width of about 640 pixels
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 640.0}] $::env(IMAGE)
exit
