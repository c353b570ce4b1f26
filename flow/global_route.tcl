# Global routing

read_db $::env(FLOW_DIR)/global_route_balanced.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/route_timing.tcl
source flow/global_route_common.tcl

# Read the functional constraints against the built trees
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]

# A database with diodes is left only by a run that placed them
file delete -force $::env(FLOW_DIR)/global_route_diodes.odb

# Route
# The clock nets lose their non-default rules, the core clock trunk's wide rule too. In run
# r06 the router could not fit the trunk's rule in the band, dropped it one net at a time
# with a round of 20 congestion iterations each (GRT-0273, 69 minutes), and left twice the
# overflow of the same database routed without any clock rule (73,215 against 36,432).
# Overflow that is left is reported and counted rather than stopping the stage. The router
# gets 50 congestion iterations: on run r10's clock tree database 20 left 2,126 overflow, 50
# left 672 in 15 minutes, and 100 left 764.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set start [clock seconds]
pin_access
set routed_overflow [global_route_overflow -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/global_route_congestion.rpt]
puts "global_route: routed in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_timing_corners "after global routing, before repair" $::env(FLOW_DIR)/global_route_timing.rpt w

# Repair with global-route parasitics
# The resizer reroutes the nets that it changes. scan_en is freed so that the shift paths
# into the scan inputs get hold repair too. Each chain stays in one domain, so its paths
# see the same tree as in shift mode.
set start [clock seconds]
record_masters

unset_case_analysis [get_ports scan_en]
# The tree's scan clock delay cells are not to be touched, and a load that is not to be
# touched stops repair_design on its net (RSZ-3006): in the trial of run r19 a 900 um scan
# clock net from a placement buffer to scan_clk_delay_4 did so. They are free during
# repair_design, so that it can buffer ahead of them, and held again after it.
set block [ord::get_db_block]
set scan_delay_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] scan_clk_delay_*]
foreach name $scan_delay_cells {
  [$block findInst $name] setDoNotTouch 0
}
repair_design
foreach name $scan_delay_cells {
  [$block findInst $name] setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.05 -max_passes 6

repair_hold_behind_ports
set_case_analysis 0 [get_ports scan_en]
puts "global_route: timing repaired in [expr {[clock seconds] - $start}] s"

# Legalize the repairs and route the nets that moved
# conb_1 beside some cells breaks npc.2, so tie cells keep a site of padding on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental -resistance_aware
# Repair buffers on nets that cross a channel can land where there are no rows, up to
# 460 um from the nearest row, so cells may move that far.
legalize_changes
check_placement -verbose
set repaired_overflow [global_route_overflow -end_incremental -allow_congestion]
write_db $::env(FLOW_DIR)/global_route_repaired.odb

# Repair antennas
# Diodes are added after timing repair because the incremental routes of repaired nets can
# break the ratio again. The 30% margin covers the wires that detailed routing adds beyond
# the guides.
# The repair runs one round. In run r11 five rounds placed 10,171 diodes: the first placed
# 3,956 for 765 nets, and the next four added 6,215 more while the count of nets still over
# their ratio fell only from 495 to 149, up to 34 diodes on a net with a single load. The
# diodes filled the rows near those loads: 569 of them in 110 x 70 um beside the south deskew
# memories raised its cell density from 57% to 77%, and that spot held 1,867 of the 3,139
# markers left after the tenth iteration of detailed routing. What one round leaves is
# repaired on the real wires after detailed routing.
# repair_antennas legalizes its diodes no further than 100 rows away, and the row islands at
# the channel mouths, about 160 rows from the band, fill up with them (DPL-0036). The diodes
# are then legalized with the reach of placement. After that failure the router's and the
# estimator's incremental state is broken (end_incremental crashes, and estimate_parasitics
# stops with EST-0104), so the stage writes its database here and the next session,
# flow/global_route_finish.tcl, routes every net again. Without diodes this session ends the
# stage, since a full route of the repaired design leaves more overflow than the incremental
# route: 22,539 against 18,640 in run r09, and 5,370 against 3,478 in run r10's trial f.
# The diodes are placed only on a route without overflow. Where overflow is left, detailed
# routing moves the wires that the ratios are computed from, and the incremental reroute of
# the nets that the diodes touch runs in the crowded state: in run r08 the 6,187 nets of
# 3,310 diodes took the router more than an hour at 14,679 overflow, against 16 minutes for
# a full route.
set file [open $::env(FLOW_DIR)/global_route_overflow.txt w]
puts $file "after global routing: $routed_overflow"
puts $file "after repair: $repaired_overflow"
close $file
# The cells outside the band are locked while the diodes are legalized, since the repair
# legalizes every cell (83,253 in run r17) up to 100 rows away. Left free, run r17's read
# data cells beyond pilot RAM 0 were moved through the macro into the band, 413 um from their
# pins, and setup then missed by 16.3 ns.
proc place_diodes {} {
  set start [clock seconds]
  lassign [band_limits] bottom top
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "PLACED" && ([$box yMin] < $bottom || [$box yMax] > $top)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} message]} {
    if {$message ne "DPL-0036"} {
      error $message
    }
    puts "global_route: antenna diodes did not fit near their pins, so they are placed further away"
    detailed_placement -max_displacement {1000 600}
  }

  # Legalize the diodes once more
  # repair_antennas puts its diodes beside the tie cells without their padding, and in run
  # r21 one next to a tie cell at u_deskew_ram1 stopped the stage's placement check (DPL-0033).
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_supplies
  puts "global_route: antenna diodes placed in [expr {[clock seconds] - $start}] s"
  write_db $::env(FLOW_DIR)/global_route_diodes.odb
}
if {$repaired_overflow > 0} {
  puts "global_route: no antenna diodes, because $repaired_overflow overflow is left"
  write_global_route [list "after global routing: $routed_overflow" "after repair: $repaired_overflow"]
} else {
  place_diodes
}
