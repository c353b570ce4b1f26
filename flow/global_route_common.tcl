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

# Keep the cells outside the band near their pins
# The rows beyond the pilot RAMs, at the deskew gaps' mouths and of the transmit stages are
# islands of a few rows, filled with the cells at their pins. In run r10 the repair at global
# routing resized cells there, and legalization then had no room for them: it moved the
# configuration input buffers from the south deskew gap's mouth and the port 1 read cells
# from the rows beyond the north pilot RAM 200 to 454 um into the band. The resizer cannot be
# kept from these cells (a dont_touch load stops repair_design with RSZ-3006, and setup
# repair stops with RSZ-2008 at a pilot RAM's read data pin). Restoring every such cell to
# its former size undid the repair, though: in run r17 a restored clkinvlp_4 beyond pilot
# RAM 0 drove its read data to detector 0 at a 1.235 ns slew, and 30 endpoints missed setup
# by up to 1.944 ns. So a resized cell outside the band keeps its size where legalization
# finds it room within a few microns, its neighbours in the island being free to shift; only
# a cell that would move further gets its former size back, and the legalization is redone.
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
# before repair (1,908 to 5,873). The exceptions are the neighbours of a resized cell outside
# the band: cells within about 10 um of it stay free, so that the island can shift by a few
# sites to make room. A resized cell whose legalization moves it or one of those neighbours
# more than 20 um gets its former size back. In a scratch trial on run r17's balanced
# database with 60 cells outside the band upsized, free neighbours without that check went
# up to 453 um into the band: output buffers at the south edge.
proc record_masters {} {
  set ::masters_before [dict create]
  set ::places_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
    dict set ::places_before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
  }
}
# Stop if a cell has the orientation of another row
# Such a cell puts its VPWR rail on the row's VSS rail; check_placement does not see it, and
# run r17's final stage found it only at check_power_grid. A row of orientation R0 takes
# cells in R0 or MY, a row of MX takes MX or R180, and the row is the one under the cell's
# left edge, since a cell may straddle two abutting rows.
proc check_row_orientation {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set allowed [dict create R0 {R0 MY} MX {MX R180}]
  set wrong 0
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
    if {$row_orient eq "" || [$inst getOrient] ni [dict get $allowed $row_orient]} {
      if {$wrong < 10} {
        set row_name [expr {$row_orient eq "" ? "no row" : "a row of orientation $row_orient"}]
        puts "global_route: [$inst getName] in [$inst getOrient] on $row_name"
      }
      incr wrong
    }
  }
  if {$wrong} {
    error "global_route: $wrong cells lie on no row or in another row's orientation"
  }
}

proc legalize_changes {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  # Room looked for around a resized cell outside the band, and how far it may then move
  set window [expr {round(10.0 * $dbu)}]
  set keep_limit [expr {20.0 * $dbu}]
  lassign [band_limits] bottom top

  # Sort the placed cells
  set placed {}
  set changed {}
  set outside {}
  set island {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend placed $inst
    set name [$inst getName]
    if {![dict exists $::masters_before $name]} {
      lappend changed $inst
      continue
    }
    set box [$inst getBBox]
    set beyond [expr {[$box yMin] < $bottom || [$box yMax] > $top}]
    if {$beyond} {
      lappend island $inst
    }
    if {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      if {$beyond} {
        lappend outside $inst
      }
    }
  }

  # Find the neighbours of each resized cell outside the band, on window-sized bins
  set bins [dict create]
  foreach inst $placed {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $window}]} {$bx <= [$box xMax] / $window} {incr bx} {
      for {set by [expr {[$box yMin] / $window}]} {$by <= [$box yMax] / $window} {incr by} {
        dict lappend bins "$bx,$by" $inst
      }
    }
  }
  set neighbours [dict create]
  foreach inst $outside {
    set box [$inst getBBox]
    set near {}
    for {set bx [expr {[$box xMin] / $window - 1}]} {$bx <= [$box xMax] / $window + 1} {incr bx} {
      for {set by [expr {[$box yMin] / $window - 1}]} {$by <= [$box yMax] / $window + 1} {incr by} {
        if {[dict exists $bins "$bx,$by"]} {
          lappend near {*}[dict get $bins "$bx,$by"]
        }
      }
    }
    dict set neighbours $inst [lsort -unique $near]
  }
  set origin [dict create]
  set orients [dict create]
  foreach inst $placed {
    dict set origin $inst [$inst getLocation]
    dict set orients $inst [$inst getOrient]
  }
  puts "global_route: legalizing [llength $changed] new or resized cells,\
    [llength $outside] of them outside the band"

  # Legalize, and give back their former sizes to the outside cells that move too far
  # Each pass frees the new and resized cells and the neighbours of the outside cells that
  # keep their sizes, and locks every other cell. A cell that gets its former size back is
  # set where it stood before repair, since it fitted there, and its neighbours are locked
  # again: left free, one of them went through pilot RAM 0 into the band in run r17, 418 um
  # from its pins. swapMaster can move a flipped cell's origin, so the place is set after it.
  set restored {}
  for {set pass 1} {1} {incr pass} {
    set free [dict create]
    foreach inst $changed {
      if {$inst ni $restored} {
        dict set free $inst 1
      }
    }
    foreach inst $outside {
      foreach other [dict get $neighbours $inst] {
        dict set free $other 1
      }
    }
    set locked {}
    foreach inst $placed {
      if {![dict exists $free $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {1000 600}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set far {}
    foreach inst $outside {
      foreach other [dict get $neighbours $inst] {
        lassign [dict get $origin $other] x y
        lassign [$other getLocation] nx ny
        if {abs($nx - $x) + abs($ny - $y) > $keep_limit} {
          lappend far $inst
          break
        }
      }
    }
    if {[llength $far] == 0} break
    if {$pass == 5} {
      error "global_route: [llength $far] resized cells outside the band still move, or move\
        their neighbours, more than [expr {$keep_limit / $dbu}] um after five legalization passes"
    }
    # A freed cell goes back with its orientation as well as its place: legalization flips a
    # cell that it moves to another row, and a neighbour set back without its orientation, then
    # locked, kept the other row's orientation (52 cells in run r17, VPWR on the VSS rail).
    dict for {inst -} $free {
      $inst setOrient [dict get $orients $inst]
      $inst setLocation {*}[dict get $origin $inst]
    }
    foreach inst $far {
      $inst swapMaster [$db findMaster [dict get $::masters_before [$inst getName]]]
      lassign [dict get $::places_before [$inst getName]] orient x y
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend restored $inst
    }
    set outside [lmap inst $outside {expr {$inst in $far ? [continue] : $inst}}]
    puts "global_route: legalization pass $pass moved [llength $far] resized cells outside\
      the band, or their neighbours, more than [expr {$keep_limit / $dbu}] um, so they get\
      their former sizes back"
  }

  # Check that no cell outside the band moved far
  set moved 0
  foreach inst $island {
    lassign [dict get $origin $inst] x y
    if {$inst in $restored} {
      lassign [lrange [dict get $::places_before [$inst getName]] 1 2] x y
    }
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $keep_limit} {
      puts "global_route: [$inst getName] outside the band moved from $x $y to $nx $ny"
      incr moved
    }
  }
  if {$moved} {
    error "global_route: $moved cells outside the band moved more than [expr {$keep_limit / $dbu}] um"
  }
  check_row_orientation
  puts "global_route: [llength $outside] resized cells outside the band keep their sizes,\
    [llength $restored] get their former sizes back"
}

# Repair hold with the input port nets kept as they are
# A hold buffer on a port net sits ahead of the port buffer, at the die edge where no row
# is free, and legalization took run r17's far into the band: cfg_in_data[8] then drove
# 0.39 pF to it and missed setup by 4.535 ns. Behind the port buffer the rows are near.
proc repair_hold_behind_ports {{margin 0.05}} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  repair_timing -hold -hold_margin $margin
  foreach net $port_nets {
    $net setDoNotTouch 0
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
