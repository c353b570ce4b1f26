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

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no output"
}

proc output_net {inst} {
  set net [[output_pin $inst] getNet]
  if {$net eq "NULL"} {
    error "clock_tree: [$inst getName] drives no net"
  }
  return $net
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no clock input"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Place a cell with its centre at a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Place a cell on the free site nearest to a point and hold it there
# The rows at the core clock pin are full of configuration pin registers, and in run r08
# legalization moved one trunk buffer beside the mux 435 um into the band: the mux then drove 0.18 pF at a
# slew of 0.82 ns, and every trunk took 0.93 ns. A held cell keeps its site, and legalization
# moves the movable cells that it overlaps instead. The site must lie in a row, clear of held
# and fixed cells.
proc place_free {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set reach [dbu 100]
  set held {}
  foreach other [$::block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$other getBBox]
    if {[$box yMax] < $y - 2 * $reach || [$box yMin] > $y + 2 * $reach} continue
    if {[$box xMax] < $x - 3 * $reach || [$box xMin] > $x + 3 * $reach} continue
    lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box dy] != [$master getHeight] || abs($row_y - $y) > $reach} continue
    set spans {}
    foreach other $held {
      lassign $other x0 y0 x1 y1
      if {$y1 > $row_y && $y0 < [$box yMax]} {
        lappend spans [list $x0 $x1]
      }
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + max(0, ($x - 2 * $reach - [$box xMin]) / $site) * $site}]
    set last [expr {min([$box xMax] - $width, $x + 2 * $reach)}]
    for {set left $first} {$left <= $last} {incr left $site} {
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $cost $left $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "clock_tree: no free site within 100 um of [um $x] [um $y] for [$inst getName]"
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# Add a clock buffer that drives the given pins
proc clock_buffer {name master x y loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_at $inst $x $y
  return $inst
}

# Return the centre of a list of {item x y} points
proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Split points in halves across their longer side until each group is small enough
proc split_points {points size span} {
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && max($width, $height) <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 $half-1] $size $span] \
    [split_points [lrange $points $half end] $size $span]]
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
set mux [find_inst u_clk_mux_core.u_cell]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mux_y [expr {[$core yMin] + [dbu 8]}]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
place_free $mux $pin_x $mux_y
set root_net [output_net $mux]
puts "clock_tree: core clock root [$root_net getName] at the mux beside the pin"

# Collect the core clock sinks
# A sink hangs on the root net or on the output of a clock gate there. SRAM clock pins on the
# root net are kept apart, because each gets a leaf buffer of its own.
set gates {}
set free_sinks {}
set macro_sinks {}
set sink_count 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    lappend gates $inst
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_sinks [list $iterm {*}[sink_place $iterm]]
  } else {
    lappend free_sinks [list $iterm {*}[sink_place $iterm]]
  }
  incr sink_count
}
foreach gate $gates {
  set gated_sinks($gate) {}
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      error "clock_tree: clock gate [[$iterm getInst] getName] sits behind [$gate getName]"
    }
    lappend gated_sinks($gate) [list $iterm {*}[sink_place $iterm]]
    incr sink_count
  }
}
if {$sink_count < 1000} {
  error "clock_tree: only $sink_count sinks on the core clock"
}
puts "clock_tree: $sink_count core clock sinks, [llength $macro_sinks] of them SRAM clock pins, behind [llength $gates] clock gates or none"

# Divide the sinks into tap regions
# The columns hold equal numbers of sinks, and each column is halved at its own median
# height, so that every tap drives about the same load.
set all_sinks [concat $free_sinks $macro_sinks]
foreach gate $gates {
  set all_sinks [concat $all_sinks $gated_sinks($gate)]
}
set xs [lsort -integer [lmap point $all_sinks { lindex $point 1 }]]
set column_count [expr {max(1, round(([lindex $xs end] - [lindex $xs 0]) / double([dbu 250])))}]
set column_edges {}
for {set column 1} {$column < $column_count} {incr column} {
  lappend column_edges [lindex $xs [expr {$column * [llength $xs] / $column_count}]]
}
proc column_of {x} {
  set column 0
  foreach edge $::column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}
for {set column 0} {$column < $column_count} {incr column} {
  set heights {}
  foreach point $all_sinks {
    if {[column_of [lindex $point 1]] == $column} {
      lappend heights [lindex $point 2]
    }
  }
  set heights [lsort -integer $heights]
  set row_edge($column) [lindex $heights [expr {[llength $heights] / 2}]]
}
proc region_of {point} {
  set column [column_of [lindex $point 1]]
  return ${column}_[expr {[lindex $point 2] < $::row_edge($column) ? "south" : "north"}]
}
set regions {}
for {set column 0} {$column < $column_count} {incr column} {
  lappend regions ${column}_south ${column}_north
}
foreach region $regions {
  set branches($region) {}
}
puts "clock_tree: $column_count columns, split at [lmap edge $column_edges { format %.0f [um $edge] }] um"

# Build the leaves and branches
# A branch is a clock gate copy, or a clock buffer for the registers without a gate. Each
# drives leaf buffers, and each leaf buffer drives a cluster of nearby registers, so that
# every register is the same number of stages from the pin. A gate's registers are split
# into branches by place alone, and each branch hangs on the tap of the region that holds
# its centre.
set branch_size 80
set branch_span [dbu 200]
set leaf_size 20
set leaf_span [dbu 150]
set leaf_count 0
set copy_count 0
set free_count 0
set branch_cells {}
proc add_leaves {branch_net points} {
  set ::leaf_inputs($branch_net) {}
  set ::branch_sinks($branch_net) {}
  foreach cluster [split_points $points $::leaf_size $::leaf_span] {
    lassign [centre $cluster] x y
    set size [expr {[llength $cluster] <= 4 ? 4 : [llength $cluster] <= 10 ? 8 : 16}]
    set leaf [clock_buffer clk_core_leaf_$::leaf_count sky130_fd_sc_hd__clkbuf_$size $x $y \
      [lmap point $cluster { lindex $point 0 }]]
    [clock_input $leaf] connect $branch_net
    lappend ::leaf_inputs($branch_net) [list [clock_input $leaf] $x $y]
    set ::branch_sinks($branch_net) [concat $::branch_sinks($branch_net) [lmap point $cluster { lindex $point 0 }]]
    incr ::leaf_count
  }
}
proc add_branch {inst branch_net} {
  lassign [centre $::leaf_inputs($branch_net)] x y
  place_at $inst $x $y
  lappend ::branches([region_of [list {} $x $y]]) [list [clock_input $inst] $x $y]
  lappend ::branch_cells $inst
}

foreach gate $gates {
  set name [$gate getName]
  set gated_net [output_net $gate]
  $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  set first 1
  foreach group [split_points $gated_sinks($gate) $branch_size $branch_span] {
    if {$first} {
      set copy $gate
      set branch_net $gated_net
      set first 0
    } else {
      incr copy_count
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$copy_count]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set branch_net [odb::dbNet_create $block [$gated_net getName]_copy_$copy_count]
      $branch_net setSigType CLOCK
      [$copy findITerm GCLK] connect $branch_net
    }
    add_leaves $branch_net $group
    add_branch $copy $branch_net
  }
}
puts "clock_tree: [llength $gates] clock gates and $copy_count copies"

foreach group [split_points $free_sinks $branch_size $branch_span] {
  set branch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clk_core_branch_$free_count]
  set branch_net [odb::dbNet_create $block clk_core_branch_${free_count}_clock]
  $branch_net setSigType CLOCK
  [output_pin $branch] connect $branch_net
  incr free_count
  add_leaves $branch_net $group
  add_branch $branch $branch_net
}

# Give each SRAM clock pin a leaf buffer at the band edge nearest to it
# The pins that face the die edge lie up to 400 um into the channels, which have no rows.
# Each leaf hangs on the nearest branch without a gate.
foreach point $macro_sinks {
  lassign $point iterm x y
  set y [expr {min(max($y, $band_bottom + [dbu 5]), $band_top - [dbu 5])}]
  set nearest ""
  foreach inst $branch_cells {
    if {[is_gate $inst]} continue
    lassign [$inst getLocation] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [output_net $inst]
      set nearest_distance $distance
    }
  }
  set leaf [clock_buffer clk_core_leaf_$leaf_count sky130_fd_sc_hd__clkbuf_16 $x $y [list $iterm]]
  [clock_input $leaf] connect $nearest
  lappend branch_sinks($nearest) $iterm
  incr leaf_count
}
puts "clock_tree: $free_count branch buffers and $leaf_count leaf buffers"

# Build the taps
# A region with many branches gets more than one tap, so that no tap drives more than ten.
set taps {}
foreach region $regions {
  if {![llength $branches($region)]} continue
  set part 0
  foreach group [split_points $branches($region) 10 [dbu 2000]] {
    lassign [centre $group] x y
    # A tap whose branches lie on both sides of a macro row, such as the port 0 read
    # registers beyond a pilot RAM and the band, has its centre inside the macro, where
    # legalization moved it up to 110 um in run r08. The tap stays in the band, 5 um from
    # its edge.
    set y [expr {min(max($y, $band_bottom + [dbu 5]), $band_top - [dbu 5])}]
    set tap [clock_buffer clk_core_tap_${region}_$part sky130_fd_sc_hd__clkbuf_16 $x $y \
      [lmap point $group { lindex $point 0 }]]
    lappend taps [list [clock_input $tap] $x $y]
    puts "clock_tree: tap ${region}_$part at [um $x] [um $y] um, [llength $group] branches"
    incr part
  }
}

# Build the trunk
# A clkbuf_16 beside the mux drives the taps of each column, over its own trunk up the gap
# and its part of the spine. The mux cell is too weak for a millimetre of wire.
# A column with more than five taps gets one trunk for its southern half and one for its
# northern half. In run r14 the trunk of the farthest column drove eight taps up to 1.9 mm
# away, and once routed its output switched 0.43 ns after that of the next column, which
# also drove eight taps, so its registers were the latest of the core by 0.6 ns.
for {set column 0} {$column < $column_count} {incr column} {
  set column_points($column) {}
}
foreach point $taps {
  lassign $point iterm x y
  lappend column_points([column_of $x]) $point
}
set trunk_groups {}
for {set column 0} {$column < $column_count} {incr column} {
  set points [lsort -integer -index 2 $column_points($column)]
  if {[llength $points] > 5} {
    set half [expr {[llength $points] / 2}]
    lappend trunk_groups ${column} [lrange $points 0 [expr {$half - 1}]]
    lappend trunk_groups ${column}_north [lrange $points $half end]
  } elseif {[llength $points]} {
    lappend trunk_groups $column $points
  }
}
lassign [$mux getLocation] mux_x mux_y
set mux_width [[$mux getMaster] getWidth]
set trunk_y [expr {$mux_y + [[$mux getMaster] getHeight] / 2}]
set trunk_cells {}
set slot_count [expr {[llength $trunk_groups] / 2}]
set slot 0
foreach {name points} $trunk_groups {
  set x [expr {$mux_x + $mux_width / 2 + round(($slot - ($slot_count - 1) / 2.0) * [dbu 7])}]
  set trunk [clock_buffer clk_core_trunk_$name sky130_fd_sc_hd__clkbuf_16 $x $trunk_y \
    [lmap point $points { lindex $point 0 }]]
  [clock_input $trunk] connect $root_net
  place_free $trunk $x $trunk_y
  lappend trunk_cells $trunk
  incr slot
}
set loads 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr loads
  }
}
if {$loads != [llength $trunk_cells]} {
  error "clock_tree: the core clock root still drives [expr {$loads - [llength $trunk_cells]}] pins beside the trunk"
}
puts "clock_tree: [llength $trunk_cells] trunk buffers drive [llength $taps] taps"

# The trunk keeps the default width and spacing
# A double width and spacing rule on the trunk nets could not be fitted by global routing
# in the band in run r06 and doubled its overflow, so the trunk routes at the default rule.

# Collect the nets for the stock builder
# The lane and transmit clocks get stock trees from their muxes.
global_connect
detailed_placement
foreach inst [concat $mux $trunk_cells] {
  $inst setPlacementStatus FIRM
}
set tree_nets {}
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

# Build the lane and transmit trees
# Dummy loads are left out, because the kit's clkinv_16 that the builder picks for them has
# no layout view.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set start [clock seconds]
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
  -repair_clock_nets -dont_use_dummy_load
puts "clock_tree: lane and transmit trees built in [expr {[clock seconds] - $start}] s"
global_connect
detailed_placement

# Latest clock arrival at a list of sink pins
proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Balance the branches
# Every branch is timed without a delay cell and with each of a few delay cells at its input,
# all branches at once, because a change drops the wire estimate of the nets that it touches.
# Each branch then keeps the latest choice that does not end after the slowest branch.
set_propagated_clock [all_clocks]
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set start [clock seconds]
estimate_parasitics -placement
foreach inst $branch_cells {
  set arrival($inst,0) [latest_arrival $branch_sinks([output_net $inst])]
}
set delay_count 0
foreach inst $branch_cells {
  set input [clock_input $inst]
  set tap_net [$input getNet]
  lassign [$inst getLocation] x y
  set delay($inst) [clock_buffer clk_core_delay_$delay_count [lindex $delay_cells 0] $x [expr {$y + [dbu 3]}] [list $input]]
  [clock_input $delay($inst)] connect $tap_net
  incr delay_count
}
for {set round 1} {$round <= [llength $delay_cells]} {incr round} {
  foreach inst $branch_cells {
    $delay($inst) swapMaster [$db findMaster [lindex $delay_cells $round-1]]
  }
  estimate_parasitics -placement
  foreach inst $branch_cells {
    set arrival($inst,$round) [latest_arrival $branch_sinks([output_net $inst])]
  }
}
set target 0.0
foreach inst $branch_cells {
  set target [expr {max($target, $arrival($inst,0))}]
}
set order [lsort -real -decreasing [lmap inst $branch_cells { set arrival($inst,0) }]]
puts "clock_tree: branches without delay end at [lmap index {0 5 10 20 40 80 120} { format %.3f [lindex $order $index] }] ns (slowest first)"
set kept 0
foreach inst $branch_cells {
  set best 0
  for {set round 1} {$round <= [llength $delay_cells]} {incr round} {
    if {$arrival($inst,$round) <= $target + 0.03 && $arrival($inst,$round) > $arrival($inst,$best)} {
      set best $round
    }
  }
  if {$best == 0} {
    set tap_net [[clock_input $delay($inst)] getNet]
    set delay_net [output_net $delay($inst)]
    odb::dbInst_destroy $delay($inst)
    odb::dbNet_destroy $delay_net
    [clock_input $inst] connect $tap_net
  } else {
    $delay($inst) swapMaster [$db findMaster [lindex $delay_cells $best-1]]
    incr kept
  }
}
estimate_parasitics -placement
set earliest 1e9
set latest 0.0
foreach inst $branch_cells {
  set balanced [latest_arrival $branch_sinks([output_net $inst])]
  set earliest [expr {min($earliest, $balanced)}]
  set latest [expr {max($latest, $balanced)}]
}
puts "clock_tree: [llength $branch_cells] branches balanced to [format %.3f $target] ns with $kept delay cells in [expr {[clock seconds] - $start}] s, latest sinks now between [format %.3f $earliest] and [format %.3f $latest] ns"

# Find the clock pins below a net of a stock tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [tree_sinks [output_net $inst]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock_tree: no clock arrival at [llength $iterms] pins"
  }
  return [expr {$sum / $count}]
}

# Delay the scan clock into the trees that it reaches first
# In shift mode every register takes scan_clk through the mux of its own domain, and the
# stock lane trees are much shorter than the core tree. Delay cells on the scan input of a
# mux bring its registers to the mean arrival of the latest domain, for the skew of the port
# registers and the hold of the lane crossings in shift. The transmit mux lies far from the
# scan_clk pin, and the buffers that placement's repair put on that net made the transmit
# registers the latest: 7.316 against 6.443 ns for the core at this stage in run r14, and
# 1.12 ns after the core's reference register once routed, which left tx_in[61] 0.524 ns
# short of hold in shift. So the core's own scan input is delayed as well.
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set core_sinks {}
foreach inst $branch_cells {
  set core_sinks [concat $core_sinks $branch_sinks([output_net $inst])]
}
set domains {u_clk_mux_rxl0 u_clk_mux_rxl1 u_clk_mux_rxl2 u_clk_mux_rxl3 u_clk_mux_tx}
foreach name $domains {
  set domain_sinks($name) [tree_sinks [output_net [find_inst $name.u_cell]]]
}
set domain_sinks(u_clk_mux_core) $core_sinks
set scan_delay_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set core_mean [mean_arrival $core_sinks]
  set latest 0.0
  foreach name [concat $domains u_clk_mux_core] {
    set domain_mean($name) [mean_arrival $domain_sinks($name)]
    set latest [expr {max($latest, $domain_mean($name))}]
  }
  set added 0
  foreach name [concat $domains u_clk_mux_core] {
    set gap [expr {$latest - $domain_mean($name)}]
    if {$gap > 0.75} {
      set cell sky130_fd_sc_hd__clkdlybuf4s50_1
    } elseif {$gap > 0.5} {
      set cell sky130_fd_sc_hd__clkdlybuf4s25_1
    } elseif {$gap > 0.3} {
      set cell sky130_fd_sc_hd__clkdlybuf4s15_1
    } else {
      continue
    }
    set scan_input [[find_inst $name.u_cell] findITerm A1]
    set scan_net [$scan_input getNet]
    lassign [sink_place $scan_input] x y
    set delay_cell [clock_buffer scan_clk_delay_$scan_delay_count $cell $x [expr {$y + [dbu 3]}] [list $scan_input]]
    [clock_input $delay_cell] connect $scan_net
    incr scan_delay_count
    incr added
  }
  puts "clock_tree: shift round $round, core registers at [format %.3f $core_mean] ns and the latest domain at [format %.3f $latest] ns on scan_clk, $added delay cells added"
  if {!$added} break
}
foreach name [concat $domains u_clk_mux_core] {
  puts "clock_tree: $name registers at [format %.3f [mean_arrival $domain_sinks($name)]] ns on scan_clk"
}
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports test_mode]

# Keep the core tree as built
# The supplies are joined first, since global_connect passes over cells that are not to be
# touched.
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]] || [string match scan_clk_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_t* [$inst getName]] || $inst eq $mux} {
    $inst setPlacementStatus FIRM
  }
}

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

# Mend the paths that legalization lengthened
# Repair cells that land over a channel have no row near them, and legalization moved one
# of them 470 um in run r06, which took setup from -3.72 to -7.04 ns. A second round of
# setup repair sees the legal places, and its few cells are legalized in turn.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0.05 -max_passes 2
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
