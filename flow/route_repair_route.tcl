# Detailed routing of the repair on the routed layout
# Routes the nets whose wires flow/route_repair.tcl destroyed. The antenna diodes follow in
# a stage of their own (flow/route_diodes.tcl).

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route_repair_placed.odb
read_db $::env(FLOW_DIR)/route_repair_placed.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/route_retry.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/route_repair.rpt
set antenna_report $::env(FLOW_DIR)/route_repair_antennas.rpt

proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Route the changed nets
# The router keeps the other wires and reworks the regions of the open nets and of any
# marker, so its iterations are bounded.
set_routing_layers -signal met1-met4 -clock met3-met4
set last_iteration 40
puts "route_repair: [open_nets] nets to route"

# Every open net needs a guide from the incremental router
set guided [dict create]
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    dict set guided [$net getName] 1
  }
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && ![dict exists $guided [$net getName]]} {
    puts "route_repair: [$net getName] has no wire and no guide"
    incr unguided
  }
}
if {$unguided} {
  error "route_repair: $unguided open nets have no guide"
}
set start [clock seconds]
set markers [route_with_retries -output_drc $::env(FLOW_DIR)/route_repair_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $last_iteration]
puts "route_repair: routed in [expr {[clock seconds] - $start}] s, $markers routing violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/route_repair_failed.odb
  error "route_repair: nets are left unrouted, database kept as route_repair_failed.odb"
}
set violations [check_antennas -report_file $antenna_report]
set file [open $report a]
puts $file "Routed: $markers routing violations, $violations nets over an antenna ratio"
close $file

if {$markers > 0} {
  puts "route_repair: warning: routing is not clean: $markers routing violations (see route_repair_drc.rpt)"
}
check_supplies
report_design_area
write_db $::env(FLOW_DIR)/repair.odb
