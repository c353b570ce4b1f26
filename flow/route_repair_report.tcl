# Timing of the repaired route on its own extraction at each corner
# Writes the figures of mode func and the clock pins over the clock limit to the repair
# stage's report, so that the stage shows what its route gave and not only its estimates.

source flow/eco_common.tcl
source flow/route_repair_common.tcl
require_files $::env(FLOW_DIR)/$::env(REPAIR_INPUT)
read_db $::env(FLOW_DIR)/$::env(REPAIR_INPUT)
set_thread_count $::env(THREADS)
rename_nets_apart
source flow/checks.tcl
read_repair_views $::env(FLOW_DIR)/$::env(REPAIR_SPEF)
set report $::env(FLOW_DIR)/$::env(REPAIR_REPORT)
report_eco_figures "$::env(REPAIR_INPUT) as routed, extracted at each corner" $report
set pins [clock_slew_violators 0.150 $::env(FLOW_DIR)/[file rootname $::env(REPAIR_REPORT)]_clock_slew.rpt]
set file [open $report a]
puts $file "[llength $pins] clock pins over 0.150 ns at the typical corner\n"
close $file
puts "route_repair: [llength $pins] clock pins over 0.150 ns at the typical corner"
report_checks -path_delay max -scenes slow -digits 3 -group_path_count 3 > $::env(FLOW_DIR)/[file rootname $::env(REPAIR_REPORT)]_setup.rpt
report_checks -path_delay min -scenes fast -digits 3 -group_path_count 3 > $::env(FLOW_DIR)/[file rootname $::env(REPAIR_REPORT)]_hold.rpt
