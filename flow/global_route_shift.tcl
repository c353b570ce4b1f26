# Global routing: hold repair in mode shift, in a session of its own
# Run r16's sign-off run met hold in mode func at every corner but missed it in mode shift by
# 0.282 ns at ss (tx_in[81]) and by 0.187 and 0.188 ns at tt and ff (lane 1's read pointer
# synchronizer). Every earlier repair runs in mode func, with scan_en freed, and a session
# takes one mode only (see read_eco_views in flow/eco_common.tcl). So this session loads mode
# shift on the stage's routes, repairs hold there, and routes the nets that it changes.
# Shift runs at 40 ns, so the repair has setup slack to spend in this mode; what it costs
# mode func is read in the sign-off run, since this session cannot time mode func.

read_db $::env(FLOW_DIR)/global_route_func.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/route_timing.tcl
source flow/global_route_common.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/shift.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report $::env(FLOW_DIR)/global_route_timing.rpt
set start [clock seconds]

# Route again and time mode shift on the routes
pin_access
set shift_overflow [global_route_overflow -congestion_iterations 50 -allow_congestion]
estimate_parasitics -global_routing
report_timing_corners "before the hold repair in mode shift" $report a shift

# Repair hold
# The margin is twice that of mode func, since the sign-off's extracted shift paths missed
# by up to 0.282 ns where the stage's own estimate saw none (run r16).
record_masters
repair_hold_behind_ports 0.1
global_route -start_incremental -resistance_aware
legalize_changes
check_placement -verbose
set final_overflow [global_route_overflow -end_incremental -allow_congestion]
estimate_parasitics -global_routing
report_timing_corners "after the hold repair in mode shift" $report a shift
set file [open $report a]
puts $file "Overflow left in the shift session: [list "after routing again: $shift_overflow" "at the end: $final_overflow"]"
close $file
check_supplies
check_macros
puts "global_route: mode shift repaired in [expr {[clock seconds] - $start}] s"
write_db $::env(FLOW_DIR)/global_route.odb
