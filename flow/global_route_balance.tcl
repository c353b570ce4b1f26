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
# Only the swapped cells move. Some lie outside the band, where the stage's own
# legalization would give them their old size back, which their dont_touch refuses.
set balanced [balance_clock_branches 4]
puts "global_route: [llength $balanced] clock delay cells moved"
set swapped [dict create]
foreach name $balanced {
  dict set swapped $name 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(FLOW_DIR)/global_route_balanced.odb
