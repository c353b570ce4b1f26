# Picture of a stage's layout
# IMAGE_STAGE names the database (place, global_route or final), and the picture takes its
# name. It is 640 pixels wide, which keeps the run records' pictures under 300 KB.
# Rows and tracks are hidden and the cells are drawn at every size: with the viewer's
# defaults the picture showed the rows and the macros alone, the same for every stage and
# run (the pictures of runs r11 and r12 are that one picture). The supply nets are hidden
# as well, so that the signal wires of a routed layout show.

set stage $::env(IMAGE_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
save_image -width 640 \
  -display_option {{Rows/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(FLOW_DIR)/$stage.png
