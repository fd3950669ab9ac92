read_db $::env(STAGE_INPUT)

# LAYOUT PICTURE
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.25 $::env(IMAGE)

# DENSITY MAP
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 0.25 [file rootname $::env(IMAGE)]_density.png
