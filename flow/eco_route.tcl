# Detailed routing of the engineering change

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/eco_placed.odb
read_db $::env(FLOW_DIR)/eco_placed.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/route_retry.tcl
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

# Route the changed nets
# The router keeps the other wires, but it also reworks every region that still holds a
# marker, so its iterations are bounded: in run r14's detailed routing the last 22 markers
# stood from iteration 20 to the second round's iteration 64.
set markers [routed_markers $::env(FLOW_DIR)/detail_route.log]
if {$open_nets} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set last_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 40}]
  set start [clock seconds]
  set markers [route_with_retries -output_drc $::env(FLOW_DIR)/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 \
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
