# Global routing procedures shared by both sessions of the stage

# Route globally and return the overflow from the router's own congestion table
# global_route only warns (GRT-0115) when overflow is left, and writes no congestion report
# after an incremental route, so the table that -verbose prints is read back.
# Every route is resistance-aware. The router keeps the clock tree's upper nets to met3 and
# met4 for none of them otherwise: on run r13's clock tree database, 11,766 um of the guides
# of the nets above the registers lay on met1 and 9,919 um on met2, and the trunk to column
# 3 ran 737 um on met2 through the south deskew gap. The core clock then arrived between
# 2.671 and 4.235 ns (skew 1.564 ns) against 2.716 to 3.599 ns with placement estimates, and
# setup before repair was -2.40 ns (TNS -498.6 ns). Resistance-aware, that trunk runs on met3
# and met4, the clock arrives between 2.643 and 3.828 ns (skew 1.185 ns), setup is -1.63 ns
# (TNS -289.6 ns), and the route has no overflow and 0.3% less wire (4,689,233 um).
proc global_route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args -verbose -resistance_aware} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global_route: the router printed no congestion table"
  }
  puts "global_route: overflow $overflow left"
  return $overflow
}

# Derate the routing layers
# Pin access takes met1 in the rows, so met1 keeps a derating above the kit flow's 0.2.
# Most vertical nets of the macro rows run on met2 in channels that have no rows or pins, and
# met3 and met4 carry no pin access beside the straps that the router already sees. On the
# clock tree database of run r07's placement, a derating of 0.45, 0.2, 0.1 and 0.1 left 44,489
# overflow with met3 and met4 at 65% and 55% of their capacity, because the overflowed band
# sent its nets round over the macros; with 0.3, 0.1, 0.05 and 0.05 it left 10,350 and took
# 10% less wire (5,170,763 against 5,767,986 um).
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Keep the cells outside the band at their sizes
# The rows beyond the pilot RAMs, at the deskew gaps' mouths and of the transmit stages are
# islands of a few rows, filled with the cells at their pins. In run r10 the repair at global
# routing resized cells there, and legalization then had no room for them: it moved the
# configuration input buffers from the south deskew gap's mouth and the port 1 read cells
# from the rows beyond the north pilot RAM 200 to 454 um into the band. The resizer cannot be
# kept from these cells (a dont_touch load stops repair_design with RSZ-3006), so every cell
# outside the band that repair resized gets its former size back before legalization.
proc band_limits {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list $bottom $top]
}

# Legalize only what repair changed
# Every cell that repair neither added nor resized is locked while detailed placement
# legalizes, so that only the new and resized cells move to free sites near them. In run r10
# legalization after repair moved 5,608 cells by 32,806 um in all and raised the wire length
# by 3%, and the incremental route that followed left three times the overflow of the route
# before repair (1,908 to 5,873).
proc record_masters {} {
  set ::masters_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
proc legalize_changes {} {
  set db [ord::get_db]
  lassign [band_limits] bottom top
  set locked {}
  set changed 0
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $::masters_before $name]} {
      incr changed
      continue
    }
    set before [dict get $::masters_before $name]
    if {$before ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        incr changed
        continue
      }
      $inst swapMaster [$db findMaster $before]
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "global_route: legalizing $changed new or resized cells, $restored cells outside the band\
    restored to their sizes, [llength $locked] cells locked"
  detailed_placement -max_displacement {1000 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Report the routed stage and write its database
# The overflow counts of the stage's steps go into the timing report, after the timing at
# both corners and the slew and capacitance violators.
proc write_global_route {steps} {
  set start [clock seconds]
  check_supplies
  set violations [check_antennas -report_file $::env(FLOW_DIR)/global_route_antennas.rpt]
  puts "global_route: $violations antenna violations left on the guides"
  estimate_parasitics -global_routing
  report_timing_corners "at the end of the stage" $::env(FLOW_DIR)/global_route_timing.rpt a
  set file [open $::env(FLOW_DIR)/global_route_timing.rpt a]
  puts $file "Overflow left [join $steps {, }]"
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_DIR)/global_route_timing.rpt
  check_macros
  report_design_area
  write_db $::env(FLOW_DIR)/global_route.odb
}
