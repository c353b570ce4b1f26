# Engineering change on the routed layout

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route.odb
read_db $::env(FLOW_DIR)/route.odb
set_thread_count $::env(THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/eco.rpt

rename_nets_apart
set file [open $report w]
puts $file "Engineering change on route.odb, mode func, nominal extraction, propagated clocks\n"
close $file

# Time the routed layout, from the extraction session's SPEF
read_eco_views $::env(FLOW_DIR)/eco_before.spef
source flow/parasitics.tcl
report_eco_figures "Before the change" $report [routed_markers $::env(FLOW_DIR)/detail_route.log]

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

# Repair slew, capacitance and fanout, then setup
# Mode func is loaded at both corners (see read_eco_views). The incremental router must be
# started before the first edit, to see the nets it changes.
global_route -start_incremental

# Balance the core clock's branches on the extracted wires
# Global routing balances them on its own routes, and detailed routing moves the trunks
# and taps again: on run r14's extracted layout the core registers spread from 2.961 to
# 4.089 ns at ss, and this step brought the earliest to 3.106 ns.
set balanced [balance_clock_branches 4]
puts "eco: [llength $balanced] clock delay cells moved"
report_eco_figures "After the clock balance" $report

set start [clock seconds]
repair_design
puts "eco: design repaired in [expr {[clock seconds] - $start}] s"
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 6}]
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -max_passes $setup_passes
puts "eco: setup repaired in [expr {[clock seconds] - $start}] s"
report_eco_figures "After electrical and setup repair (changed nets estimated)" $report

# Repair hold
# The scan enable is freed, as at global routing, so that the shift paths from each flop to
# the next are repaired at the functional clocks, which reach every flop through the same
# tree below its clock mux as scan_clk does.
# Hold buffers stay off the input port nets, as at global routing, because the rows at the
# die edge are full and legalization would take them far from the port.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isDoNotTouch]} {
    [$bterm getNet] setDoNotTouch 1
    lappend port_nets [$bterm getNet]
  }
}
repair_timing -hold -hold_margin 0.05
foreach net $port_nets {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: hold repaired in [expr {[clock seconds] - $start}] s"
report_eco_figures "After hold repair (changed nets estimated)" $report

# Take out the decap
# The decap that detailed routing placed fills every free site, so it is taken out before
# diodes and moved cells are legalized, and put back afterwards.
set removed 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed decap and fill cells taken out"

# Repair antennas on the routed wires
# Run r14's detailed routing left 465 nets over their ratio, 357 of them without a diode,
# mostly long met3 and met4 wires from buffers, and its antenna rounds did not run because
# markers were left. One round of diodes goes in here, on the real wires and with a 10%
# margin, so that the change's routing session routes them with the rest. A diode changes
# its net's pins, so the net is routed anew below.
set antenna_before [check_antennas -report_file $::env(FLOW_DIR)/eco_antennas_before.rpt]
set diodes 0
if {$antenna_before} {
  set count_before [llength [$block getInsts]]
  set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]
  if {$failed && $message ne "DPL-0036"} {
    error $message
  }
  set diodes [expr {[llength [$block getInsts]] - $count_before}]
  puts "eco: $diodes diodes for $antenna_before nets over their antenna ratio"
}

# Find the cells at the router's markers
# Run r14's router left 22 markers, met1 shorts and spacing faults between neighbouring
# pins and against the rails at ten places, that its last 44 iterations did not move. Each
# standard cell whose outline meets a marker is legalized again with a free site on each
# side, and its nets are routed anew.
proc marker_boxes {report} {
  if {![file isfile $report] && [routed_markers $::env(FLOW_DIR)/detail_route.log] eq "0"} {
    return {}
  }
  require_files $report
  set boxes {}
  set kinds 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr kinds
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[string match "*bbox*" $line]} {
      error "eco: unparsed marker line in $report: $line"
    }
  }
  close $stream
  if {[llength $boxes] != $kinds} {
    error "eco: $kinds markers but [llength $boxes] boxes in $report"
  }
  return $boxes
}
set unit [$block getDbUnitsPerMicron]
set marker_cells {}
foreach box [marker_boxes $::env(FLOW_DIR)/route_drc.rpt] {
  lassign [lmap value $box {expr {round($value * $unit)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[string match sky130_fd_sc_hd__tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
    if {[lsearch -exact $marker_cells [$inst getName]] < 0} {
      lappend marker_cells [$inst getName]
    }
  }
}
puts "eco: [llength $marker_cells] cells at the router's markers: $marker_cells"

# Find the cells that the repair added or resized, and those at the markers
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_names $name 1
  }
}
foreach name $marker_cells {
  dict set changed_names $name 1
}
set changed [dict size $changed_names]
puts "eco: $changed cells added, resized or at markers"

# Legalize the changed cells alone
# Every other cell is locked, so that only the new, resized and marker cells move. The
# repair also resizes fixed port buffers, so those are freed as well, and every cell gets
# its own status back afterwards.
if {$changed} {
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
  # The padding is given to each instance object, since the names hold brackets.
  foreach name $marker_cells {
    dpl::set_padding_inst [$block findInst $name] 1 1
  }
  detailed_placement -max_displacement {1000 600}
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Drop the marker cells' padding, so that fill may take the sites beside them
  foreach name $marker_cells {
    dpl::set_padding_inst [$block findInst $name] 0 0
  }
}

# Destroy the wires of every net whose pins changed or moved
# A resized cell that stays in place still moves its pins, so its master counts as well.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set moved [expr {[dict get $cells_before [$inst getName]] ne $now}]
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets destroyed"
global_route -end_incremental -allow_congestion

# Put the decap back
# Decaps that touch a tie cell break npc.2, as in detailed routing, so they come out again.
if {$removed} {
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
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $tie_edges "[$box yMin] [$box xMax]"] || [dict exists $tie_edges "[$box yMin] [$box xMin]"]} {
      odb::dbInst_destroy $inst
    }
  }
  check_placement -verbose
}
check_supplies

set file [open $report a]
puts $file "$changed cells added, resized or at markers ($diodes diodes for $antenna_before nets over their antenna ratio, [llength $marker_cells] cells at markers), wires of $rerouted nets destroyed\n"
close $file
write_db $::env(FLOW_DIR)/eco_placed.odb
