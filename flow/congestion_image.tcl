# Picture of the global-route congestion at the end of global routing
# The router's congestion grid lives only in the session that routes, so the end-of-stage
# database is routed again here with the stage's layers, derating and congestion iterations.
# The picture is 560 pixels wide, which keeps it under 300 KB (640 gave 317 KB).

read_db $::env(FLOW_DIR)/global_route.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/global_route_common.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
set overflow [global_route_overflow -congestion_iterations 50 -allow_congestion]
save_image -width 560 \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Instances/*} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(FLOW_DIR)/global_route_congestion.png
puts "congestion_image: overflow $overflow in the route of the picture"
