# Repair on the routed layout: transitions, setup and clock transitions in mode func
# Times the routed database of the hold-chain stage (eco.odb) on its own extraction at the
# slow, fast and typical corners, repairs it with the fewest cells it can, legalizes only the
# cells that changed and destroys the wires of the nets whose pins changed or moved. The
# routing session (flow/route_repair_route.tcl) routes them again. On run r21's layout the
# sign-off found 1,983 pins over the 1 ns transition limit at ss, setup 0.703 ns short on 36
# endpoints, and 106 clock pins over 150 ps at tt, while the global route's repair had met
# them on its estimates.

source flow/eco_common.tcl
source flow/route_repair_common.tcl
require_files $::env(FLOW_DIR)/eco.odb
read_db $::env(FLOW_DIR)/eco.odb
set_thread_count $::env(THREADS)
rename_nets_apart
source flow/supplies.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/route_repair.rpt
set file [open $report w]
puts $file "Repair on the routed layout (eco.odb), mode func, kit extraction rules of each corner, propagated clocks\n"
close $file

read_repair_views $::env(FLOW_DIR)/route_repair_before
source flow/parasitics.tcl

# The clock transition limit at the typical corner, with a margin for the estimates of the
# changed nets
set clock_slew_limit 0.135
proc report_clock_slew {title} {
  set pins [clock_slew_violators $::clock_slew_limit $::env(FLOW_DIR)/route_repair_clock_slew.rpt]
  set file [open $::report a]
  puts $file "$title: [llength $pins] clock pins over $::clock_slew_limit ns at the typical corner\n"
  close $file
  puts "route_repair: $title: [llength $pins] clock pins over $::clock_slew_limit ns at the typical corner"
  return $pins
}
report_eco_figures "Before the repair" $report
report_clock_slew "Before the repair"

# Record the cells and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair the clock transitions at the typical corner
# This comes first, since it moves the clock arrivals that the setup repair works from: on
# run r22's first attempt, repairing the clocks after setup took setup from +0.051 to
# -0.200 ns and fast-corner hold to -0.099 ns.
# The clock buffers are fixed cells, so each one that drives a pin over the limit is freed
# and takes the next size of its kind; one that has none gets a twin of its own size, which
# takes the half of its sinks further from it, and is placed at their centre.
set upsize {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set twins 0
set resized_clock 0
foreach round {1 2} {
  set drivers [dict create]
  foreach name [report_clock_slew "Clock transitions, round $round"] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "route_repair: clock pin $name is not a cell pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      puts "route_repair: the clock net of $name has no cell driver, left"
      continue
    }
    dict set drivers [[$driver getInst] getName] $net
  }
  if {[dict size $drivers] == 0} break
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[dict exists $upsize $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
      incr resized_clock
      puts "route_repair: clock driver $name from $master to [dict get $upsize $master]"
    } elseif {$master eq "sky130_fd_sc_hd__clkbuf_16"} {
      # Split the sinks at the median of their distance from the driver
      lassign [$inst getLocation] x0 y0
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
      }
      set sinks [lsort -real -index 0 $sinks]
      set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
      incr twins
      set twin [odb::dbInst_create $block [$inst getMaster] route_repair_clock_$twins]
      set twin_net [odb::dbNet_create $block route_repair_clock_net_$twins]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      set xs 0
      set ys 0
      foreach item $far {
        lassign $item - iterm x y
        # A sink may be a fixed cell of the tree itself, which is freed for the move
        set sink [$iterm getInst]
        set sink_fixed [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $iterm disconnect
        $iterm connect $twin_net
        $sink setDoNotTouch $sink_fixed
        incr xs $x
        incr ys $y
      }
      $twin setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
      $twin setPlacementStatus PLACED
      # global_connect passes over fixed cells, so the twin is joined to the supplies first
      global_connect
      $twin setDoNotTouch 1
      puts "route_repair: clock driver $name gets twin [$twin getName] for [llength $far] of [llength $sinks] sinks"
    } else {
      puts "route_repair: clock driver $name ($master) has no larger size, left"
    }
    $inst setDoNotTouch $fixed
  }
}
report_clock_slew "After the clock repair (changed nets estimated)"
puts "route_repair: $resized_clock clock drivers resized, $twins twins"
report_eco_figures "After the clock repair (changed nets estimated)" $report

# Estimate the nets that the repair makes from placement, and time the others on the SPEF
# Without an estimate the resizer times a new net on wire load models (EST-0027): on run
# r22's first repair route, repair_design had put a clkbuf_1 (load_slew7470) ahead of a
# 430 um net, which took 5.3 ns once routed, and the routed layout's setup fell to -7.2 ns.
# The placement estimate is made after the clock repair, whose edits the resizer does not
# follow (EST-0104 otherwise), and the SPEF is read over it. A clock net that lost sinks to
# a twin keeps its routed parasitics, which is pessimistic for its driver.
estimate_parasitics -placement
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(FLOW_DIR)/route_repair_before_$corner.spef
}
report_eco_figures "After the clock repair, new nets estimated from placement" $report

# Keep the repair off the nets of fixed cells
# repair_design stops with RSZ-3006 where a net has a dont-touch load (run r21: the scan
# clock's delay cell scan_clk_delay_4), so every net of a dont-touch cell is guarded for
# the repair and freed after it.
set guarded {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend guarded $net
  }
}
puts "route_repair: [llength $guarded] nets of dont-touch cells guarded"

# Repair transitions and capacitance
# The scan enable is freed, since its nets are constant in mode func and the repair skips
# them, while the sign-off limits their transitions too (run r21: 93 scan-enable pins over
# 1 ns at ss).
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "route_repair: design repaired in [expr {[clock seconds] - $start}] s"
report_eco_figures "After the electrical repair (changed nets estimated)" $report

# Repair setup
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -max_passes 6
puts "route_repair: setup repaired in [expr {[clock seconds] - $start}] s"
foreach net $guarded {
  $net setDoNotTouch 0
}
report_eco_figures "After the setup repair (changed nets estimated)" $report

# Repair hold at the fast corner if the changes took it under the margin
# The scan enable is freed and the input port nets are kept, as at global routing.
set hold_margin 0.02
if {[sta::worst_slack_scene [sta::find_scene fast] min] < $hold_margin * 1e-9} {
  set start [clock seconds]
  unset_case_analysis [get_ports scan_en]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isDoNotTouch]} {
      [$bterm getNet] setDoNotTouch 1
      lappend port_nets [$bterm getNet]
    }
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "route_repair: hold repaired in [expr {[clock seconds] - $start}] s"
  report_eco_figures "After the hold repair (changed nets estimated)" $report
} else {
  puts "route_repair: hold at the fast corner keeps its margin of $hold_margin ns, no hold repair"
}

# Start the incremental router after the repairs
# repair_timing stops with GRT-0703 while the incremental router runs with placement
# estimates. Started here, the router routes every net of the repaired netlist, and then
# sees the moves of legalization and the destroyed wires.
global_route -start_incremental

# Take out the decap, which fills every free site
set removed 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Legalize the cells that were added or resized alone
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_names $name 1
  }
}
set changed [dict size $changed_names]
puts "route_repair: $changed cells added or resized, $removed decap cells taken out"
set statuses {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[dict exists $changed_names [$inst getName]]} {
    set new_status PLACED
  } elseif {$status eq "PLACED"} {
    set new_status LOCKED
  } else {
    continue
  }
  lappend statuses $inst $status
  $inst setPlacementStatus $new_status
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 600}
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved, and make the net anew
# A resized cell that stays in place still changes its pins, so its master counts as well.
# The incremental router guides only the nets made while it runs, and the others keep the
# guides of the first global route in the database: on run r22's fourth attempt 11 buffer
# nets that the repairs had made before the router started had no guide (moving their cells
# by a database unit or taking a pin off and back did not reach the router), and on its
# sixth the resized clock drivers' pins lay outside their nets' old guides (DRT-0222). So
# each such net is made again while the router runs, with its pins moved over.
proc renew_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set copy [odb::dbNet_create $block ${name}_renewed]
  $copy setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $copy setNonDefaultRule $rule
  }
  set fixed_net [$net isDoNotTouch]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy
    $inst setDoNotTouch $fixed
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  $copy rename $name
  $copy setDoNotTouch $fixed_net
}
set rerouted 0
set renewed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set moved [expr {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now}]
  }
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    lappend renewed $net
  }
}
foreach net $renewed {
  renew_net $net
}
puts "route_repair: [llength $renewed] nets made again for the incremental router"
puts "route_repair: wires of $rerouted nets destroyed"
global_route -end_incremental -allow_congestion

# Every open net needs a guide
proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set unguided [unguided_nets]
if {[llength $unguided]} {
  error "route_repair: [llength $unguided] open nets have no guide: [lmap net [lrange $unguided 0 9] {$net getName}]"
}

source flow/detail_route_common.tcl
place_decaps
check_supplies

set file [open $report a]
puts $file "$changed cells added or resized ($resized_clock clock drivers resized, $twins clock twins), wires of $rerouted nets destroyed\n"
close $file
write_db $::env(FLOW_DIR)/route_repair_placed.odb
