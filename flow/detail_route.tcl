# Detailed routing, first round

set_thread_count $::env(ROUTE_THREADS)
source flow/detail_route_common.tcl

# Route the first round
# The router keeps nothing when it is stopped, and a session can end before it does, so
# detailed routing runs in two stages. This one ends after iteration 20 and writes its
# database; flow/detail_route_finish.tcl puts diodes on its wires and routes to the end.
# Signals stay on met1 to met4, as global routing gave them (the router takes the layers
# from set_routing_layers and refuses its own layer options). The router writes its
# markers after each iteration, so that a stopped run still shows where it was crowded.
# Each call names its last iteration, because the router keeps the last one it was given
# for the rest of the session. The supply connections and checks are read after the
# database, which they need.
read_db $::env(FLOW_DIR)/global_route.odb
source flow/supplies.tcl
source flow/checks.tcl
place_decaps
set_routing_layers -signal met1-met4 -clock met3-met4
set start [clock seconds]
set markers [route_and_count -output_drc $::env(FLOW_DIR)/route_drc_round1.rpt \
  -drc_report_iter_step 1 -verbose 1 -droute_end_iter 20]
puts "detail_route: first round in [expr {[clock seconds] - $start}] s, $markers markers"
write_db $::env(FLOW_DIR)/route_round1.odb
