# Picture of the placed design

read_db $::env(FLOW_DIR)/place.odb
save_image -width 1600 $::env(FLOW_DIR)/place.png
