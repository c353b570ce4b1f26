# Core clock balance on a first global route

read_db $::env(FLOW_DIR)/cts.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/global_route_common.tcl
source flow/clock_balance.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]

# Route as the stage does
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route_overflow -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

# Balance the branches and legalize the swapped cells
# The swaps are written to a database of their own, which the stage then routes again,
# because repair_design stops (EST-0104, inconsistent parasitics state) after cells were
# swapped in the same session, even when an incremental route took them in between.
record_masters
set balanced [balance_clock_branches 4]
puts "global_route: [llength $balanced] clock delay cells moved"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_changes
check_placement -verbose
write_db $::env(FLOW_DIR)/global_route_balanced.odb
