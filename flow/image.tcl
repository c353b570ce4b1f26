# Picture of the placed design

read_db $::env(FLOW_DIR)/place.odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 $::env(FLOW_DIR)/place.png
