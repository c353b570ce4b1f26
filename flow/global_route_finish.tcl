# Global routing after the antenna diodes, in a session of its own

read_db $::env(FLOW_DIR)/global_route_diodes.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/route_timing.tcl
source flow/global_route_common.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set start [clock seconds]

# Route every net again
pin_access
set antenna_overflow [global_route_overflow -congestion_iterations 50 -allow_congestion]

# Repair setup and hold again
# The diodes and the routes around them cost about 0.3 ns of hold at the fast corner (run
# r04), so hold is repaired once more after them, with the scan enable freed as before.
# Setup is repaired first: in run r11 the route after the diodes took the worst setup slack
# from -1.75 to -3.56 ns, and nothing repaired it.
estimate_parasitics -global_routing
record_masters
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -max_passes 6
repair_hold_behind_ports
set_case_analysis 0 [get_ports scan_en]
# Route only the nets that the repair changed
# A full route here moves every net again after hold was repaired on the earlier routes: in
# run r11 it left hold at -0.78 ns and setup at -4.74 ns, against -0.001 and -4.41 ns after
# the incremental route.
global_route -start_incremental -resistance_aware
legalize_changes
check_placement -verbose
set final_overflow [global_route_overflow -end_incremental -allow_congestion]
set file [open $::env(FLOW_DIR)/global_route_overflow.txt]
set earlier [split [string trim [read $file]] "\n"]
close $file
puts "global_route: done in [expr {[clock seconds] - $start}] s"
write_global_route [concat $earlier [list "after antenna diodes: $antenna_overflow" "at the end: $final_overflow"]]
