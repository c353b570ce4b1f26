# Routing with access retries

# Route and return the router's own count of the markers it leaves
# A router session on a routed database can stop with DRT-1231 (a pin without an access
# point) on a net that it was not given to route: on run r14's route.odb it did so at
# u_lane_fifo2.u_wr_ready_sync.meta_q's reset pin in its first iteration, and again at two
# other flops' reset pins once that net's wires were destroyed, and run r16's second
# detailed-routing stage stopped the same way at u_cfg_port.slot_data_q[52]'s reset pin.
# The wires of each net that it names are then destroyed, and the router runs again, at
# most five times. Destroying the wires of all 119 reset nets in advance made run r14's ECO
# too large: it routed 6,379 nets and still had 5,525 markers after iteration 9.
proc route_with_retries {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 5 || ![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "route: the router named pin $pin, which has no instance"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route: wires of [$net getName] destroyed, because the router found no access to $pin"
    }
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?\s*$} $log]
  if {[llength $counts] == 0} {
    error "route: the router printed no count of its markers"
  }
  return [lindex $counts end]
}
