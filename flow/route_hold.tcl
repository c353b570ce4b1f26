# Delay cells for the hold misses of mode shift on the routed layout
# Builds the chains that flow/route_hold_find.tcl planned, where mode func's setup at the
# endpoint keeps its margin, places them beside their endpoints, and routes their nets
# again. With no chain to build it writes the routed database unchanged.

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route_oriented.odb $::env(FLOW_DIR)/route_hold.plan $::env(FLOW_DIR)/route_hold.spef
read_db $::env(FLOW_DIR)/route_oriented.odb
rename_nets_apart
source flow/supplies.tcl
source flow/checks.tcl
read_eco_views $::env(FLOW_DIR)/route_hold.spef
set_thread_count $::env(ROUTE_THREADS)
source flow/route_retry.tcl
source flow/detail_route_common.tcl
set block [ord::get_db_block]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set master [[ord::get_db] findMaster $delay_cell]

# Read the plan
set plan {}
set stream [open $::env(FLOW_DIR)/route_hold.plan]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    error "route_hold: unparsed plan line: $line"
  }
  lappend plan $line
}
close $stream
puts "route_hold: [llength $plan] chains planned"
if {[llength $plan] == 0} {
  write_db $::env(FLOW_DIR)/eco.odb
  exit
}

# Keep mode func's setup
# A chain adds about the delay that it took from mode shift's setup. Where the endpoint is
# timed in mode func and would keep less than 0.1 ns of setup slack, the chain is left out.
set func_margin 0.1
global_route -start_incremental
set nets [dict create]
set built {}
set count 0
foreach item $plan {
  lassign $item name cells added
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "route_hold: $name is not a cell pin of the routed database"
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    error "route_hold: unparsed setup slack '$setup' at $name"
  }
  if {$setup < $added + $func_margin} {
    puts [format "route_hold: %s left out, its setup slack in mode func is %.3f ns against %.3f ns of delay" $name $setup $added]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set load [$iterm getInst]
  lassign [$load getLocation] x y
  dict set nets [$iterm getNet] 1
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [$iterm getNet]
    incr count
    set inst [odb::dbInst_create $block $master route_hold_$count]
    set out [odb::dbNet_create $block route_hold_net_$count]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $iterm disconnect
    $iterm connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend built $inst
    dict set nets $out 1
  }
  puts "route_hold: $name gets $cells delay cells"
}
puts "route_hold: [llength $built] delay cells built"
if {[llength $built] == 0} {
  global_route -end_incremental -allow_congestion
  write_db $::env(FLOW_DIR)/eco.odb
  exit
}

# Place the delay cells
# The decap fills every free site, so it is taken out and put back after; every routed cell
# is locked, so that only the delay cells move.
global_connect
set removed 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $built} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $built {
  lassign [$inst getLocation] x y
  puts "route_hold: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "route_hold: $removed decap cells taken out and put back"
place_decaps

# Route the touched nets again
set destroyed 0
dict for {net -} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route_hold: wires of $destroyed nets destroyed"
global_route -end_incremental -allow_congestion
check_placement -verbose
check_supplies

set_routing_layers -signal met1-met4 -clock met3-met4
set start [clock seconds]
set markers [route_with_retries -output_drc $::env(FLOW_DIR)/route_hold_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter 24]
puts "route_hold: routed in [expr {[clock seconds] - $start}] s, $markers routing violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/route_hold_failed.odb
  error "route_hold: nets are left unrouted, database kept as route_hold_failed.odb"
}
set violations [check_antennas -report_file $::env(FLOW_DIR)/route_hold_antennas.rpt]
puts "route_hold: $violations antenna violations left"
write_db $::env(FLOW_DIR)/eco.odb
