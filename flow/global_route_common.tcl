# Global routing procedures shared by both sessions of the stage

# Route globally and return the overflow from the router's own congestion table
# global_route only warns (GRT-0115) when overflow is left, and writes no congestion report
# after an incremental route, so the table that -verbose prints is read back.
proc global_route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args -verbose} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global_route: the router printed no congestion table"
  }
  puts "global_route: overflow $overflow left"
  return $overflow
}

# Derate the routing layers
# The rails and pin access take much of met1 in the rows. In run r05 a derating of 0.15 on
# met1 and met2 let global routing pass a band whose met1 and met2 detailed routing could not
# clear (35,598 markers after four iterations), so met1 is derated as the flow's notes give
# for a flat block with six SRAMs. met2 is derated less, because the channels between the
# macros have no rows and the floorplan counts 85% of their met2 tracks: with 0.35 the router
# sent the nets that the gaps could not take over the macros (12,397 overflow on the
# placement of the trial for run r06, three quarters of it over macros), and with 0.2 half as
# many (5,132).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
