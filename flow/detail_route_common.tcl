# Detailed routing procedures

# Fill the free sites with decap
proc place_decaps {} {
  set block [ord::get_db_block]
  # Decap goes in before the wires, because a cell dropped among routed wires can break met1
  # spacing. conb_1 beside some cells breaks npc.2, so decaps that touch a tie cell are taken
  # out again, and plain fill takes their sites after routing.
  # The smallest decap is three sites wide, so one- and two-site gaps take plain fill, without
  # which filler_placement stops (DPL-0002).
  filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set tie_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict set tie_edges "[$box yMin] [$box xMin]" 1
      dict set tie_edges "[$box yMin] [$box xMax]" 1
    }
  }
  set decaps {}
  set beside_ties {}
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $tie_edges "[$box yMin] [$box xMax]"] || [dict exists $tie_edges "[$box yMin] [$box xMin]"]} {
      lappend beside_ties $inst
    } else {
      lappend decaps $inst
    }
  }
  foreach inst $beside_ties {
    odb::dbInst_destroy $inst
  }
  puts "detail_route: [llength $decaps] decap cells placed, [llength $beside_ties] taken out beside tie cells"
  check_placement -verbose
  check_supplies
}

# Route and return the router's own count of the markers it leaves
# The marker report lists at most 10,000 markers of each kind, so the count comes from the
# router's last "Number of violations" line. A route that prints no count stops the stage.
proc route_and_count {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?\s*$} $log]
  if {[llength $counts] == 0} {
    error "detail_route: the router printed no count of its markers"
  }
  return [lindex $counts end]
}

# Put diodes on the routed wires of every net over its antenna ratio
# The decap fills every free site, so it is taken out for the diodes and put back after
# them. repair_antennas destroys the wires of each net that it gives a diode, and the next
# round of the router routes them again.
proc place_diodes_on_wires {report} {
  set block [ord::get_db_block]
  set violations [check_antennas -report_file $report]
  if {!$violations} {
    return 0
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set count_before [llength [$block getInsts]]
  set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]
  if {$failed && $message ne "DPL-0036"} {
    error $message
  }
  set diodes [expr {[llength [$block getInsts]] - $count_before}]
  if {$failed} {
    # Only the diodes are free to move, so that no routed cell leaves its wires.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {1000 600}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  puts "detail_route: $diodes diodes for $violations nets over their antenna ratio, $removed decap cells taken out and put back"
  place_decaps
  return $diodes
}
