# Picture of a stage's layout
# IMAGE_STAGE names the database (place or final), and the picture takes its name.

set stage $::env(IMAGE_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
save_image -width 1600 $::env(FLOW_DIR)/$stage.png
