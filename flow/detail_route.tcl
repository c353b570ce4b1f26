# Detailed routing

set_thread_count $::env(ROUTE_THREADS)

# Route in two rounds
# The router keeps nothing when it is stopped, and a session can end before it does, so it
# runs in two rounds. The first ends after iteration 20 and writes its database; the second
# starts the router again on that database, which keeps the wires and works on the regions
# with markers. A stage that was stopped in the second round starts again from the first
# round's database when that was made from the same inputs (the stage's checksum), so it
# gives the same result as a run that was not stopped. A new call starts the router's
# schedule again: in run r13 the second round began at twice the first round's 4,212
# markers (8,428), which its first three iterations did not lower, so the first round is
# long and ends where few markers are left.
set round_db $::env(FLOW_DIR)/route_round1.odb
set round_stamp $::env(FLOW_DIR)/route_round1.txt
proc read_text {file} {
  set stream [open $file]
  set text [string trim [read $stream]]
  close $stream
  return $text
}
set stage_sha [read_text $::env(FLOW_DIR)/route.sha]
set resume 0
if {[file isfile $round_db] && [file isfile $round_stamp]} {
  lassign [split [read_text $round_stamp] "\n"] round_sha round_markers
  set resume [expr {$round_sha eq $stage_sha && [string is integer -strict $round_markers]}]
}

# Fill the free sites with decap
proc place_decaps {} {
  set block [ord::get_db_block]
  # Decap goes in before the wires, because a cell dropped among routed wires can break met1
  # spacing. conb_1 beside some cells breaks npc.2, so decaps that touch a tie cell are taken
  # out again, and plain fill takes their sites after routing.
  # The smallest decap is three sites wide, so one- and two-site gaps take plain fill, without
  # which filler_placement stops (DPL-0002).
  filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set tie_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict set tie_edges "[$box yMin] [$box xMin]" 1
      dict set tie_edges "[$box yMin] [$box xMax]" 1
    }
  }
  set decaps {}
  set beside_ties {}
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $tie_edges "[$box yMin] [$box xMax]"] || [dict exists $tie_edges "[$box yMin] [$box xMin]"]} {
      lappend beside_ties $inst
    } else {
      lappend decaps $inst
    }
  }
  foreach inst $beside_ties {
    odb::dbInst_destroy $inst
  }
  puts "detail_route: [llength $decaps] decap cells placed, [llength $beside_ties] taken out beside tie cells"
  check_placement -verbose
  check_supplies
}

# Route and return the router's own count of the markers it leaves
# The marker report lists at most 10,000 markers of each kind, so the count comes from the
# router's last "Number of violations" line. A route that prints no count stops the stage.
proc route_and_count {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?\s*$} $log]
  if {[llength $counts] == 0} {
    error "detail_route: the router printed no count of its markers"
  }
  return [lindex $counts end]
}

# Route
# Signals stay on met1 to met4, as global routing gave them (the router takes the layers from
# set_routing_layers and refuses its own layer options). The router writes its markers
# after each iteration, so that a stopped run still shows where it was crowded. The second
# round runs to the router's own end: it stops when no marker is left, or after iteration
# 64. Each call names its last iteration, because the router keeps the last one it was
# given for the rest of the session: in run r13 the second round, called without it, ended
# after iteration 7 like the first, with 5,870 markers.
# The supply connections and checks are read after the database, which they need.
if {$resume} {
  read_db $round_db
  source flow/supplies.tcl
  source flow/checks.tcl
  puts "detail_route: first round read back from $round_db ($round_markers markers)"
  set_routing_layers -signal met1-met4 -clock met3-met4
} else {
  file delete -force $round_db $round_stamp
  read_db $::env(FLOW_DIR)/global_route.odb
  source flow/supplies.tcl
  source flow/checks.tcl
  place_decaps
  set_routing_layers -signal met1-met4 -clock met3-met4
  set start [clock seconds]
  set round_markers [route_and_count -output_drc $::env(FLOW_DIR)/route_drc_round1.rpt \
    -drc_report_iter_step 1 -verbose 1 -droute_end_iter 20]
  puts "detail_route: first round in [expr {[clock seconds] - $start}] s, $round_markers markers"
  write_db $round_db
  set stream [open $round_stamp w]
  puts $stream "$stage_sha\n$round_markers"
  close $stream
}
set block [ord::get_db_block]
set drc_report $::env(FLOW_DIR)/route_drc.rpt
set route_options [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter 64]
set start [clock seconds]
set markers [route_and_count {*}$route_options]
puts "detail_route: second round in [expr {[clock seconds] - $start}] s"
write_db $::env(FLOW_DIR)/route_first.odb
puts "detail_route: $markers routing violations after routing"

# Repair antennas on the real wires
# The diodes from global routing cover the guides with a margin, but a detour can still
# break a ratio. Each round of diodes costs another detailed route, which on a layout with
# markers left redoes every crowded region, so the rounds run only on a clean route.
set antenna_report $::env(FLOW_DIR)/route_antennas.rpt
set violations [check_antennas -report_file $antenna_report]
puts "detail_route: $violations antenna violations after routing"
for {set round 1} {$round <= 3 && $violations && $markers == 0} {incr round} {
  # Legalize the diodes further away when they do not fit near their pins, as in global
  # routing, and route them in a last round.
  # One round of the repair at a time, as in global routing.
  set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1} message]
  if {$failed && $message ne "DPL-0036"} {
    error $message
  }
  if {$failed} {
    detailed_placement -max_displacement {1000 600}
  }
  check_supplies
  set markers [route_and_count {*}$route_options]
  set violations [check_antennas -report_file $antenna_report]
  puts "detail_route: $violations antenna violations and $markers routing violations after round $round"
  if {$failed} break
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
