# View for the layout picture: cells, macros and pins, supply nets hidden
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
