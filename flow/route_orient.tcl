# Orientation of the routed cells against their rows
# Run r17's global routing left 52 cells outside the band with the orientation of the next
# row: legalization set a freed neighbour back to its former place without its former
# orientation and then locked it (fixed in flow/global_route_common.tcl). Such a cell puts
# its VPWR rail on the row's VSS rail, and the final stage stopped at check_power_grid with
# PSM-0069. This stage runs when the ECO is off. It gives every cell the orientation of its
# row in the same footprint, destroys the wires of the nets on its pins, and routes them
# again. With no such cell it writes the routed database unchanged. flow/route_hold_find.tcl
# and flow/route_hold.tcl follow it.

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route.odb
read_db $::env(FLOW_DIR)/route.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/route_retry.tcl
set block [ord::get_db_block]

# Find each cell whose orientation is not that of the row under it
# A row of orientation R0 takes cells in R0 or MY, a row of MX takes MX or R180. A cell may
# straddle two abutting rows of one height (the pin rows beyond a macro meet the edge rows),
# so the row is the one under the cell's left edge.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set turned {}
set off_row 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  if {![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  set row_orient ""
  if {[dict exists $rows [$box yMin]]} {
    foreach row [dict get $rows [$box yMin]] {
      lassign $row x1 x2 orient
      if {[$box xMin] >= $x1 && [$box xMin] < $x2} {
        set row_orient $orient
        break
      }
    }
  }
  if {$row_orient eq ""} {
    puts "route_orient: [$inst getName] lies on no row"
    incr off_row
    continue
  }
  set turn [dict create R0,MX R0 R0,R180 MY MX,R0 MX MX,MY R180]
  set key "$row_orient,[$inst getOrient]"
  if {[dict exists $turn $key]} {
    lappend turned [list $inst [dict get $turn $key]]
  }
}
if {$off_row} {
  error "route_orient: $off_row cells lie on no row"
}
puts "route_orient: [llength $turned] cells with the orientation of another row"

# The session runs as a script, not a procedure, so it ends by exit.
if {[llength $turned] == 0} {
  write_db $::env(FLOW_DIR)/route_oriented.odb
  exit
}

# Turn them in place and route their nets again
global_route -start_incremental
set nets [dict create]
foreach item $turned {
  lassign $item inst orient
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set after [$inst getBBox]
  if {[$after xMin] != $x || [$after yMin] != $y} {
    error "route_orient: [$inst getName] moved when it was turned"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
set destroyed 0
dict for {net -} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route_orient: wires of $destroyed nets destroyed"
global_route -end_incremental -allow_congestion
check_placement -verbose
check_supplies

set_routing_layers -signal met1-met4 -clock met3-met4
set start [clock seconds]
set markers [route_with_retries -output_drc $::env(FLOW_DIR)/route_orient_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter 24]
puts "route_orient: routed in [expr {[clock seconds] - $start}] s, $markers routing violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/route_orient_failed.odb
  error "route_orient: nets are left unrouted, database kept as route_orient_failed.odb"
}
set violations [check_antennas -report_file $::env(FLOW_DIR)/route_orient_antennas.rpt]
puts "route_orient: $violations antenna violations left"
write_db $::env(FLOW_DIR)/route_oriented.odb
