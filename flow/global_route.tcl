# Global routing

read_db $::env(FLOW_DIR)/cts.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/route_timing.tcl

# Read the functional constraints against the built trees
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]

# Route globally and return the overflow from the router's own congestion table
# global_route only warns (GRT-0115) when overflow is left, and writes no congestion report
# after an incremental route, so the table that -verbose prints is read back.
proc global_route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args -verbose} message]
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
# The rails and pin access take much of met1 and met2. The derating is kept light because
# the band is nearly full: with the derating that the flow's notes give for a flat block with
# six SRAMs (0.45, 0.35, 0.1), the router could not clear the overflow here.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Route
# The clock nets lose the builder's double-spacing rule, which the crowded band cannot
# give them. Overflow that is left is reported and counted rather than stopping the stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set start [clock seconds]
pin_access
set routed_overflow [global_route_overflow -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(FLOW_DIR)/global_route_congestion.rpt]
puts "global_route: routed in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_timing_corners "after global routing, before repair" $::env(FLOW_DIR)/global_route_timing.rpt w

# Repair with global-route parasitics
# The resizer reroutes the nets that it changes. scan_en is freed so that the shift paths
# into the scan inputs get hold repair too. Each chain stays in one domain, so its paths
# see the same tree as in shift mode.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05 -max_passes 6
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
puts "global_route: timing repaired in [expr {[clock seconds] - $start}] s"

# Legalize the repairs and route the nets that moved
# conb_1 beside some cells breaks npc.2, so tie cells keep a site of padding on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
# Repair buffers on nets that cross a channel can land where there are no rows, up to
# 460 um from the nearest row, so cells may move that far.
detailed_placement -max_displacement {1000 600}
check_placement -verbose
set repaired_overflow [global_route_overflow -end_incremental -allow_congestion]

# Repair antennas
# Diodes are added after timing repair because the incremental routes of repaired nets can
# break the ratio again. The 30% margin covers the wires that detailed routing adds beyond
# the guides.
# repair_antennas legalizes its diodes no further than 100 rows away, and the row islands at
# the channel mouths, about 160 rows from the band, fill up with them (DPL-0036). The diodes
# are then legalized with the reach of placement and every net is routed again, because the
# router's incremental state does not survive that failure (end_incremental crashes).
set start [clock seconds]
set antenna_overflow $repaired_overflow
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]} {
  if {$message ne "DPL-0036"} {
    error $message
  }
  puts "global_route: antenna diodes did not fit near their pins, so they are placed further away"
  detailed_placement -max_displacement {1000 600}
  set antenna_overflow [global_route_overflow -congestion_iterations 20 -allow_congestion]
}
check_placement -verbose
check_supplies

# Repair hold again
# The diodes and the routes around them cost about 0.3 ns of hold at the fast corner, so
# hold is repaired once more after them.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement {1000 600}
check_placement -verbose
set final_overflow [global_route_overflow -end_incremental -allow_congestion]
check_supplies
set violations [check_antennas -report_file $::env(FLOW_DIR)/global_route_antennas.rpt]
puts "global_route: $violations antenna violations left on the guides after [expr {[clock seconds] - $start}] s"

# Report both corners
estimate_parasitics -global_routing
report_timing_corners "after repair and antenna diodes" $::env(FLOW_DIR)/global_route_timing.rpt a
set file [open $::env(FLOW_DIR)/global_route_timing.rpt a]
puts $file "Overflow left after global routing: $routed_overflow, after repair: $repaired_overflow, after antenna diodes: $antenna_overflow, at the end: $final_overflow"
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_DIR)/global_route_timing.rpt

check_macros
report_design_area
write_db $::env(FLOW_DIR)/global_route.odb
