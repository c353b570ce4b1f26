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

# Count the overflow that a congestion report lists
# global_route writes the report only when overflow is left.
proc report_overflow {report} {
  set cells 0
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {overflow:([0-9]+)} $line -> count]} {
        incr cells
        incr overflow $count
      }
    }
    close $file
  }
  puts "global_route: overflow $overflow in $cells cells left (see $report)"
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
set report $::env(FLOW_DIR)/global_route_congestion.rpt
file delete -force $report
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $report
puts "global_route: routed in [expr {[clock seconds] - $start}] s"
report_overflow $report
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
set report $::env(FLOW_DIR)/global_route_repair_congestion.rpt
file delete -force $report
global_route -end_incremental -allow_congestion -congestion_report_file $report
report_overflow $report

# Repair antennas
# Diodes are added after timing repair because the incremental routes of repaired nets can
# break the ratio again. The 30% margin covers the wires that detailed routing adds beyond
# the guides.
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_supplies
set violations [check_antennas -report_file $::env(FLOW_DIR)/global_route_antennas.rpt]
puts "global_route: $violations antenna violations left on the guides after [expr {[clock seconds] - $start}] s"

# Report both corners
estimate_parasitics -global_routing
report_timing_corners "after repair and antenna diodes" $::env(FLOW_DIR)/global_route_timing.rpt a
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_DIR)/global_route_timing.rpt

check_macros
report_design_area
write_db $::env(FLOW_DIR)/global_route.odb
