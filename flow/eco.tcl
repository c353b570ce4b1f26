# Engineering change on the routed layout

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route.odb
read_db $::env(FLOW_DIR)/route.odb
set_thread_count $::env(THREADS)
source flow/supplies.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/eco.rpt

# Name every net apart from the instances
# The clock tree stage names some buffers and their output nets alike, and the SPEF reader
# then takes the net's inner nodes for the buffer's pins and drops their parasitics.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "eco: $renamed nets renamed apart from instances of the same name"
set file [open $report w]
puts $file "Engineering change on route.odb, mode func, nominal extraction, propagated clocks\n"
close $file

# Time the routed layout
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
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
puts "eco: hold repaired in [expr {[clock seconds] - $start}] s"
report_eco_figures "After hold repair (changed nets estimated)" $report

# Find the cells that the repair added or resized
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_names $name 1
  }
}
set changed [dict size $changed_names]
puts "eco: $changed cells added or resized"

# Legalize the changed cells alone
# The decap that detailed routing placed fills every free site, so it is taken out and put
# back after legalization. Every other cell is locked, so that only the new and resized
# cells move. The repair also resizes fixed port buffers, so those are freed as well, and
# every cell gets its own status back afterwards.
if {$changed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed decap and fill cells taken out"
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
if {$changed} {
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
puts $file "$changed cells added or resized, wires of $rerouted nets destroyed\n"
close $file
write_db $::env(FLOW_DIR)/eco_placed.odb
