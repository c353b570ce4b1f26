# Extraction of the routed layout at one corner, for the repair on the routed layout
# One session a corner, with the corner's kit rules (flow/route_repair_common.tcl). The
# database is never written after extraction, since the extractor orders the wires in place
# and the router then refuses some of them (see flow/eco_common.tcl).

source flow/eco_common.tcl
source flow/route_repair_common.tcl
set corner $::env(REPAIR_CORNER)
set input $::env(FLOW_DIR)/$::env(REPAIR_INPUT)
require_files $input [dict get $repair_rules $corner]
read_db $input
set_thread_count $::env(THREADS)
rename_nets_apart
set_via_resistances
set start [clock seconds]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $repair_rules $corner]
write_spef $::env(FLOW_DIR)/$::env(REPAIR_SPEF)_$corner.spef
puts "route_repair: $corner extracted in [expr {[clock seconds] - $start}] s"
