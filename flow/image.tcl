# Picture of a stage's layout
# IMAGE_STAGE names the database (place, global_route or final), and the picture takes its
# name. It is 640 pixels wide, which keeps the run records' pictures under 300 KB.

set stage $::env(IMAGE_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
save_image -width 640 $::env(FLOW_DIR)/$stage.png
