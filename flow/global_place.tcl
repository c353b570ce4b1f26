# Global placement

read_db $::env(FLOW_DIR)/scan.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/checks.tcl

# Read and check the functional constraints
read_sdc_checked constraints/func.sdc
check_constraints $::env(FLOW_DIR)/global_place_setup.rpt

# Buffer the ports
# buffer_ports passes over the test controls because they are held by case analysis, so
# they get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Give each tie its own cell beside its load
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
check_supplies

# Hold the transmit stages beside their pins
# Stage 1 takes the south end of the transmit channel and stage 2 the north end, each in a
# region 150 um deep, so that the bus crosses the die once between the two clk_tx stages.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set channel_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set channel_left [expr {max($channel_left, [[$inst getBBox] xMax] + 5 * $dbu)}]
  }
}
set depth [expr {150 * $dbu}]
foreach {stage bottom top} [list \
  stage1 [$core yMin] [expr {[$core yMin] + $depth}] \
  stage2 [expr {[$core yMax] - $depth}] [$core yMax]] {
  set region [odb::dbRegion_create $block tx_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $channel_left $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region tx_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_tx_pipe.${stage}_q*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "global_place: no u_tx_pipe.${stage}_q flops found"
  }
  puts "global_place: $members $stage flops held in the transmit channel"
}

# Hold the SRAM pin cells beside their pins
source flow/macro_pins.tcl
place_macro_pin_cells 40.0 $::env(FLOW_DIR)/macro_pins.rpt

# Keep the rows beyond the pilot RAMs for their pin cells
# Other cells placed there reach the band only round the macro: in the trial for run r06 the
# placer filled them with configuration logic and port buffers, whose nets global routing
# then sent over the macros. The pin cells are held in place, so a placement blockage over
# the rows keeps the rest out during global placement (a region whose group has only held
# cells stops the placer with GPL-0304), and it is taken off before legalization.
foreach row [$block getRows] {
  if {![string match *_read [$row getName]]} continue
  set box [$row getBBox]
  set key [expr {[$box yMin] < [[$block getCoreArea] yCenter] ? "south" : "north"}]
  if {![info exists read_box($key)]} {
    set read_box($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $read_box($key) x0 y0 x1 y1
  set read_box($key) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {[array size read_box] != 2} {
  error "global_place: the floorplan has no rows beyond both pilot RAMs"
}
set read_blockages {}
foreach key {south north} {
  lassign $read_box($key) x0 y0 x1 y1
  lappend read_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr members
    }
  }
  puts "global_place: $members pin cells keep the rows beyond the $key pilot RAM"
}

# Split the large data nets by location
# Reset and scan-enable nets reach thousands of pins across the die, and repair_design
# spends minutes on each of them. A first placement gives the pins' places, and each such
# net is split into a two-level buffer tree over 150 um and 600 um bins.
proc split_large_nets {limit bin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set clock 0
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || $fanout <= $limit} continue
    puts "global_place: splitting [$net getName] with $fanout loads"
    foreach size [list $bin [expr {4 * $bin}]] {
      set groups [dict create]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {int($x / ($size * $dbu))}] [expr {int($y / ($size * $dbu))}]" $iterm
      }
      dict for {key members} $groups {
        if {[llength $members] < 2} continue
        set pins [lmap iterm $members { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        incr count
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
          -buffer_name split_buffer_$count -net_name split_net_$count
      }
    }
  }
  puts "global_place: $count buffers inserted on large nets"
}
# Set the target density from the rows' own utilization
# Every row lies in the band, the deskew gap mouths or the transmit stages, so the rows'
# utilization is the band's. The target leaves 10 points above it for repair buffers.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set band_utilization [expr {$placed_area / $row_area}]
set density [format %.2f [expr {min(0.9, $band_utilization + 0.10)}]]
puts "global_place: rows [format %.0f $row_area] um2 hold [format %.0f $placed_area] um2\
  ([format %.1f [expr {100 * $band_utilization}]]%), target density $density"

set start [clock seconds]
global_placement -density $density
split_large_nets 64 150.0

# Place the cells
# Timing-driven placement without the routability mode. Nets are reweighted once, at 50%
# overflow, because each pass rebuffers every net. The routability mode could not bring its
# congestion estimate below 1.23 in this band, inflated the cells to a density of 0.97, and
# the spread that it left took 47% more wire in global routing than run r05 (trial of run r06).
global_placement -timing_driven -timing_driven_net_reweight_overflow {50} -density $density
puts "global_place: placed in [expr {[clock seconds] - $start}] s"

# Let detailed placement legalize the SRAM pin cells
foreach blockage $read_blockages {
  odb::dbBlockage_destroy $blockage
}
release_macro_pin_cells

# Repair slew, capacitance and fanout
# The test controls are held by case analysis, which hides their nets from repair, so they
# are freed first to have their buffer trees repaired too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "global_place: repaired in [expr {[clock seconds] - $start}] s"
check_supplies

check_macros
report_design_area
write_db $::env(FLOW_DIR)/global_place.odb
write_def $::env(FLOW_DIR)/global_place.def
