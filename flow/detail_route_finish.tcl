# Detailed routing, second round and antenna diodes

set_thread_count $::env(ROUTE_THREADS)
source flow/detail_route_common.tcl
source flow/route_retry.tcl
read_db $::env(FLOW_DIR)/route_round1.odb
source flow/supplies.tcl
source flow/checks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Route the first round's wires to the end
# Diodes on the first round's wires made run r16's second round start at 23,234 markers and
# stall near 13,400 for 15 iterations, most of them on the 436 nets that took a diode, while
# the same round without them left 191, 154 and 156 after iterations 0 to 2. The diodes go in
# at the ECO, on the extracted layout, or in the antenna rounds below on a clean route.
set antenna_report $::env(FLOW_DIR)/route_antennas.rpt

# Route to the router's own end
# The second round stops when no marker is left, or after iteration 24. Later iterations
# only cost time: run r14's last 22 markers stood from iteration 20 to 64, and run r16's
# second round held at 147 or 148 from iteration 3 to 9.
set block [ord::get_db_block]
set drc_report $::env(FLOW_DIR)/route_drc.rpt
set route_options [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter 24]
set start [clock seconds]
set markers [route_with_retries {*}$route_options]
puts "detail_route: second round in [expr {[clock seconds] - $start}] s"
write_db $::env(FLOW_DIR)/route_first.odb
puts "detail_route: $markers routing violations after routing"

# Repair antennas on the real wires
# The diodes from global routing cover the guides with a margin, but a detour can still
# break a ratio. Each round of diodes costs another detailed route, which on a layout with
# markers left redoes every crowded region, so the rounds run only on a clean route.
set violations [check_antennas -report_file $antenna_report]
puts "detail_route: $violations antenna violations after routing"
for {set round 1} {$round <= 3 && $violations && $markers == 0} {incr round} {
  place_diodes_on_wires $antenna_report
  check_supplies
  set markers [route_with_retries {*}$route_options]
  set violations [check_antennas -report_file $antenna_report]
  puts "detail_route: $violations antenna violations and $markers routing violations after round $round"
}
if {$violations && $markers} {
  puts "detail_route: no antenna rounds, because $markers routing violations are left"
}

# Count what is left
# The sign-off allows no routing or antenna violation, and its routing and antenna checks
# fail on any that is left. The stage itself goes on with them, so that the layout can be
# finished and every other class of violation measured, and says so in its last lines.
puts "detail_route: $markers routing violations left (see $drc_report)"
puts "detail_route: $violations antenna violations left (see $antenna_report)"
set routed [design_is_routed -verbose]
if {!$routed} {
  write_db $::env(FLOW_DIR)/route_failed.odb
  error "detail_route: nets are left unrouted, database kept as route_failed.odb"
}
if {$markers || $violations} {
  puts "detail_route: warning: routing is not clean: $markers routing and $violations antenna violations"
}

report_design_area
write_db $::env(FLOW_DIR)/route.odb
