# Detailed routing of a change on the routed layout
# Routes the nets whose wires flow/route_repair.tcl or flow/rtl_change.tcl destroyed.
# CHANGE_STAGE names the stage (route_repair by default), whose files are
# STAGE_placed.odb, STAGE.rpt, STAGE_antennas.rpt and STAGE_drc.rpt; CHANGE_OUTPUT names
# the database written (repair.odb by default). The antenna diodes of the repair follow in
# a stage of their own (flow/route_diodes.tcl).

source flow/eco_common.tcl
set stage [expr {[info exists ::env(CHANGE_STAGE)] ? $::env(CHANGE_STAGE) : "route_repair"}]
set output [expr {[info exists ::env(CHANGE_OUTPUT)] ? $::env(CHANGE_OUTPUT) : "repair.odb"}]
require_files $::env(FLOW_DIR)/${stage}_placed.odb
read_db $::env(FLOW_DIR)/${stage}_placed.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/route_retry.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/${stage}.rpt
set antenna_report $::env(FLOW_DIR)/${stage}_antennas.rpt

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
puts "$stage: [open_nets] nets to route"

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
    puts "$stage: [$net getName] has no wire and no guide"
    incr unguided
  }
}
if {$unguided} {
  error "$stage: $unguided open nets have no guide"
}
set start [clock seconds]
set markers [route_with_retries -output_drc $::env(FLOW_DIR)/${stage}_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $last_iteration]
puts "$stage: routed in [expr {[clock seconds] - $start}] s, $markers routing violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/${stage}_failed.odb
  error "$stage: nets are left unrouted, database kept as ${stage}_failed.odb"
}
set violations [check_antennas -report_file $antenna_report]
set file [open $report a]
puts $file "Routed: $markers routing violations, $violations nets over an antenna ratio"
close $file

if {$markers > 0} {
  puts "$stage: warning: routing is not clean: $markers routing violations (see ${stage}_drc.rpt)"
}
check_supplies
report_design_area
write_db $::env(FLOW_DIR)/$output
