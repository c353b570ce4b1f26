# Clock trees

read_db $::env(FLOW_DIR)/scan_chains.odb
source flow/corners.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/supplies.tcl
read_sdc_checked constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_tree: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_tree: [$inst getName] drives no net"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insert a spine buffer at a place, under exactly the given name
# insert_buffer appends a number to the names that it is given, so the buffer and its
# net are renamed afterwards.
proc spine_buffer {name loads x y {cell sky130_fd_sc_hd__clkbuf_16}} {
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
  set found 0
  foreach inst [$::block getInsts] {
    if {[regexp "^${name}\[0-9\]+\$" [$inst getName]]} {
      $inst rename $name
      incr found
    }
  }
  foreach net [$::block getNets] {
    if {[regexp "^${name}\[0-9\]+\$" [$net getName]]} {
      $net rename $name
      incr found
    }
  }
  if {$found != 2} {
    error "clock_tree: buffer $name was not inserted"
  }
}

# Find the band between the macro rows
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
puts "clock_tree: band from [um $band_bottom] to [um $band_top] um"

# Move the core clock mux to the clock pin
# The pin sits at the mouth of the south deskew gap, and the trunk starts at the mux.
set mux [find_inst u_clk_mux_core.u_cell]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mux_y [expr {[$core yMin] + [dbu 5.44]}]
$mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] $mux_y
$mux setPlacementStatus PLACED
set root_net [output_net $mux]
puts "clock_tree: core clock root [$root_net getName] at the mux beside the pin"

# Find the registers of the core clock
# A register is clocked either straight from the root net or through one of the clock
# gates on it. Macro clock pins count as registers.
proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm $registers {
  lassign [sink_place $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      error "clock_tree: clock gate [[$iterm getInst] getName] sits behind [$gate getName]"
    }
    lassign [sink_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count < 1000} {
  error "clock_tree: only $count registers on the core clock"
}
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]
set centre_y [expr {min(max($centre_y, $band_bottom + [dbu 60]), $band_top - [dbu 60])}]
puts "clock_tree: $count core clock registers behind [llength $gates] clock gates or none, centre at [um $centre_x] [um $centre_y] um"

# Sort the registers into quadrants
# Each tap sits at the centroid of its quadrant's registers, so that the stock trees below
# the taps are as small as they can be.
set quadrants {south_west north_west south_east north_east}
proc quadrant_of {iterm} {
  lassign [sink_place $iterm] x y
  return [expr {$y < $::centre_y ? "south" : "north"}]_[expr {$x < $::centre_x ? "west" : "east"}]
}
foreach quadrant $quadrants {
  set direct($quadrant) {}
  set total_x($quadrant) 0.0
  set total_y($quadrant) 0.0
  set members($quadrant) 0
}
proc count_register {quadrant iterm} {
  lassign [sink_place $iterm] x y
  set ::total_x($quadrant) [expr {$::total_x($quadrant) + $x}]
  set ::total_y($quadrant) [expr {$::total_y($quadrant) + $y}]
  incr ::members($quadrant)
}
foreach iterm $registers {
  set quadrant [quadrant_of $iterm]
  lappend direct($quadrant) $iterm
  count_register $quadrant $iterm
}
foreach gate $gates {
  foreach quadrant $quadrants {
    set gated([$gate getName],$quadrant) {}
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set quadrant [quadrant_of $iterm]
    lappend gated([$gate getName],$quadrant) $iterm
    count_register $quadrant $iterm
  }
}
foreach quadrant $quadrants {
  if {$members($quadrant) == 0} {
    error "clock_tree: quadrant $quadrant has no registers"
  }
  set tap_x($quadrant) [expr {round($total_x($quadrant) / $members($quadrant))}]
  set tap_y($quadrant) [expr {round($total_y($quadrant) / $members($quadrant))}]
  set tap_y($quadrant) [expr {min(max($tap_y($quadrant), $band_bottom + [dbu 20]), $band_top - [dbu 20])}]
}

# Give every quadrant its own copy of each clock gate
# A gate whose registers spread over several quadrants gets a copy in each, with the same
# enable and test enable, so that every gated tree stays inside one quadrant. All copies sit
# at their quadrant's tap, and the tap drives them straight, which keeps a gated register
# as few stages from the pin as one that is clocked without a gate.
set copies 0
foreach gate $gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set largest ""
  foreach quadrant $quadrants {
    if {$largest eq "" || [llength $gated($name,$quadrant)] > [llength $gated($name,$largest)]} {
      set largest $quadrant
    }
  }
  foreach quadrant $quadrants {
    if {![llength $gated($name,$quadrant)]} continue
    if {$quadrant eq $largest} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$quadrant]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_$quadrant]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $gated($name,$quadrant) {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set width [[$copy getMaster] getWidth]
    $copy setLocation [expr {$tap_x($quadrant) - $width / 2}] [expr {$tap_y($quadrant) + [dbu 10]}]
    $copy setPlacementStatus PLACED
    lappend gate_pins($quadrant) [$copy findITerm CLK]
  }
}
puts "clock_tree: $copies clock gate copies added"

# Build the taps
# Each tap drives its quadrant's gates, a buffer for the registers clocked without a gate and
# one for the SRAM clock pins, both of which stand level with the gates. The stock builder
# grows the trees below the gates and below the register buffer, and leaves the tap's own
# short net as it is. The register buffers are plain buffers, because the builder passes over
# a net that a clock buffer drives.
set tree_nets {}
set balanced_nets {}
foreach quadrant $quadrants {
  set x $tap_x($quadrant)
  set y $tap_y($quadrant)
  set registers {}
  set macros {}
  foreach iterm $direct($quadrant) {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  set pins [lmap iterm $registers { get_pins [pin_name $iterm] }]
  spine_buffer clk_core_registers_$quadrant $pins $x [expr {$y - [dbu 10]}] sky130_fd_sc_hd__buf_16
  lappend tree_nets clk_core_registers_$quadrant
  lappend balanced_nets clk_core_registers_$quadrant
  set pins [lmap iterm $macros { get_pins [pin_name $iterm] }]
  spine_buffer clk_core_macros_$quadrant $pins $x [expr {$y + [dbu 20]}] sky130_fd_sc_hd__clkbuf_8
  lappend balanced_nets clk_core_macros_$quadrant
  set pins [concat [get_pins "clk_core_registers_$quadrant/A clk_core_macros_$quadrant/A"] \
    [lmap iterm $gate_pins($quadrant) { get_pins [pin_name $iterm] }]]
  spine_buffer clk_core_tap_$quadrant $pins $x $y
  puts "clock_tree: tap $quadrant at [um $x] [um $y] um, $members($quadrant) registers, [llength $gate_pins($quadrant)] gates, [llength $macros] SRAM clock pins"
}

# Build the spine
# Two centre buffers, one for each half, drive the taps over an H of met3 and met4 wire. They
# sit midway between their taps, so that the legs to them are about equal.
foreach side {west east} {
  set x [expr {($tap_x(south_$side) + $tap_x(north_$side)) / 2}]
  set y [expr {($tap_y(south_$side) + $tap_y(north_$side)) / 2}]
  spine_buffer clk_core_centre_$side [get_pins "clk_core_tap_south_$side/A clk_core_tap_north_$side/A"] $x $y
}

# Drive the trunk from the mux
# The trunk is the wire from the mux north through the deskew gap, which has no rows, to the
# spine's two centre buffers. The mux is upsized to drive it without a buffer of its own, which saves a
# stage of the insertion delay.
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
puts "clock_tree: trunk driven by [[$mux getMaster] getName]"

# Keep the trunk and spine as built
# The supplies are joined first, since global_connect passes over cells that are not to be
# touched.
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]] || [$inst getName] eq [$mux getName]} {
    $inst setPlacementStatus FIRM
  }
}

# Collect the nets for the stock builder
# The builder works below the register buffers, below every clock gate and on the lane and
# transmit clocks, each of which starts at its clock mux.
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach name {u_clk_mux_rxl0 u_clk_mux_rxl1 u_clk_mux_rxl2 u_clk_mux_rxl3 u_clk_mux_tx} {
  lappend tree_nets [[output_net [find_inst $name.u_cell]] getName]
}
# Rename the bus nets among them
# The builder looks the names up in the database after Tcl has stripped the escapes of bus
# bits, so a clock net named like lane_clk[0] gets a plain name.
set tree_nets [lmap name $tree_nets {
  set plain [string map {"\\\[" "_" "\\\]" ""} $name]
  if {$plain ne $name} {
    [$block findNet $name] rename $plain
  }
  set plain
}]
puts "clock_tree: [llength $tree_nets] nets for the stock builder"

# Build the trees below the spine
# Dummy loads are left out, because the kit's clkinv_16 that the builder picks for them has
# no layout view.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set start [clock seconds]
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -repair_clock_nets -dont_use_dummy_load
puts "clock_tree: trees built in [expr {[clock seconds] - $start}] s"
global_connect
detailed_placement

# Find the clock pins below a net of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [tree_sinks [output_net $inst]]]
    } else {
      lappend sinks [get_pins [pin_name $iterm]]
    }
  }
  return $sinks
}
proc tree_latency {net} {
  set latest 0.0
  foreach pin [tree_sinks $net] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Balance the core clock trees
# The trees below the gates, the register buffers and the SRAM buffers differ in depth. Each
# one that ends well ahead of the latest is delayed at its root by clock buffers of about
# 0.4 ns each, in two rounds that each measure the trees again, so that the skew is set by
# the spread inside a tree.
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend balanced_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_propagated_clock [all_clocks]
set added 0
foreach round {1 2} {
  estimate_parasitics -placement
  set latest 0.0
  foreach name $balanced_nets {
    set latency($name) [tree_latency [$block findNet $name]]
    set latest [expr {max($latest, $latency($name))}]
  }
  foreach name $balanced_nets {
    set steps [expr {int(($latest - $latency($name) - 0.1) / 0.4)}]
    for {set step 0} {$step < $steps} {incr step} {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "clock_tree: net $name has no driver"
      }
      lassign [$driver getAvgXY] found x y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [pin_name $iterm]]
        }
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $loads \
        -location [list [um $x] [um $y]] -buffer_name clk_core_delay -net_name clk_core_delay
      incr added
    }
  }
  puts "clock_tree: round $round, latest core clock tree [format %.3f $latest] ns, $added delay buffers so far"
}
global_connect
detailed_placement

# Time the trees
# The constraints are read again with the tree built, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $::env(FLOW_DIR)/cts_skew.rpt
report_clock_min_period >> $::env(FLOW_DIR)/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_DIR)/cts_tree.odb

# Repair setup and hold
# The scan enable is freed so that the shift paths from each flop to the next get their
# hold repair too, at the functional clocks, which reach every flop through the same tree
# below its clock mux as scan_clk does.
unset_case_analysis [get_ports scan_en]
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -max_passes 6
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.05 -max_passes 6
puts "clock_tree: timing repaired in [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
write_db $::env(FLOW_DIR)/cts.odb
