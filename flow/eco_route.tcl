# Detailed routing of the engineering change

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/eco_placed.odb
read_db $::env(FLOW_DIR)/eco_placed.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/eco.rpt

# Count the nets that have lost their wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco: $open_nets nets to route"

# Route and return the router's own count of the markers it leaves
# An engineering change's router can stop with DRT-1231 (a pin without an access point) on
# a net that the change did not touch: on run r14's route.odb it did so at
# u_lane_fifo2.u_wr_ready_sync.meta_q's reset pin in its first iteration, and again at two
# other flops' reset pins once that net's wires were destroyed. The wires of each net that
# it names are then destroyed, and the router runs again, at most five times. Destroying
# the wires of all 119 reset nets in advance made the change too large: run r14's ECO then
# routed 6,379 nets and still had 5,525 markers after iteration 9.
proc route_and_count {args} {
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
        error "eco: the router named pin $pin, which has no instance"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires of [$net getName] destroyed, because the router found no access to $pin"
    }
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?\s*$} $log]
  if {[llength $counts] == 0} {
    error "eco: the router printed no count of its markers"
  }
  return [lindex $counts end]
}

# Route the changed nets
# The router keeps the other wires, but it also reworks every region that still holds a
# marker, so its iterations are bounded: in run r14's detailed routing the last 22 markers
# stood from iteration 20 to the second round's iteration 64.
set markers [routed_markers $::env(FLOW_DIR)/detail_route.log]
if {$open_nets} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set last_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 40}]
  set start [clock seconds]
  set markers [route_and_count -output_drc $::env(FLOW_DIR)/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $last_iteration]
  puts "eco: routed in [expr {[clock seconds] - $start}] s"
} else {
  puts "eco: nothing to route"
}

# Check the result
set violations [check_antennas -report_file $::env(FLOW_DIR)/eco_antennas.rpt]
puts "eco: $markers routing violations and $violations antenna violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/eco_failed.odb
  error "eco: nets are left unrouted, database kept as eco_failed.odb"
}
check_supplies
report_design_area
write_db $::env(FLOW_DIR)/eco.odb

# Time the routed change
# The router's patches are dropped by extraction, and the extractor orders the wires in
# place (see extract_eco_spef), so the database is written first.
extract_eco_spef $::env(FLOW_DIR)/eco_after.spef
read_eco_views $::env(FLOW_DIR)/eco_after.spef
report_eco_figures "After routing ($violations antenna violations)" $report $markers
