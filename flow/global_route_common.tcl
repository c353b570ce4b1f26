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
# Pin access takes met1 in the rows, so met1 keeps a derating above the kit flow's 0.2.
# Most vertical nets of the macro rows run on met2 in channels that have no rows or pins, and
# met3 and met4 carry no pin access beside the straps that the router already sees. On the
# clock tree database of run r07's placement, a derating of 0.45, 0.2, 0.1 and 0.1 left 44,489
# overflow with met3 and met4 at 65% and 55% of their capacity, because the overflowed band
# sent its nets round over the macros; with 0.3, 0.1, 0.05 and 0.05 it left 10,350 and took
# 10% less wire (5,170,763 against 5,767,986 um).
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
