# Floorplan

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_RUN_LEFS) {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(FLOW_DIR)/synth.v
link_design gannat_cpr

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Measure the netlist
# Each flop counts at the area of its scan twin, which replaces it before placement, so the
# starting utilization is that of the netlist with its scan flops.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
    set master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Find the macros
proc find_macro {prefix} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro under $prefix"
}
set north_row [lmap name {u_deskew_ram0 u_deskew_ram1 u_pilot_ram0} { find_macro $name }]
set south_row [lmap name {u_deskew_ram2 u_deskew_ram3 u_pilot_ram1} { find_macro $name }]

# Face each macro's busier data edge to the band
# A deskew RAM's LEF north edge (port 1 read data and clock) faces the band, so that the
# north row is mirrored and the south row is not. A pilot RAM's LEF south edge holds 74 pins
# (port 0 data and mask, port 0 clock, four port 1 address bits) against 34 on its north
# edge (port 1 read data, one address bit, port 1 clock), so the pilot RAMs face their south
# edge to the band: the south one is mirrored and the north one is not. Runs r08 and r09
# overflowed at the east end, where the die-facing pins of the pilot RAMs had to cross the
# macro rows beside the transmit bus.
proc band_edge {row_name inst} {
  set pilot [string match u_pilot_ram* [$inst getName]]
  if {$pilot} {
    return south
  }
  return north
}
proc macro_orientation {row_name inst} {
  set faces_north [expr {$row_name eq "south"}]
  if {([band_edge $row_name $inst] eq "north") == $faces_north} {
    return R0
  }
  return MX
}
set deskew_master [[lindex $north_row 0] getMaster]
set pilot_master [[lindex $north_row 2] getMaster]
set deskew_width [um [$deskew_master getWidth]]
set deskew_height [um [$deskew_master getHeight]]
set pilot_width [um [$pilot_master getWidth]]
set pilot_height [um [$pilot_master getHeight]]

# Count the nets that each channel of a macro row must carry
# A net to a macro pin on a side passes the channel beside that side, and a net to a pin on
# the die-facing edge passes the channel nearer that pin. Port groups pass the channel at
# whose mouth they sit. Each pin on a tie net counts as a net of its own, since every tied
# pin gets its own tie cell in the band before placement.
proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set channel_names {west deskew_gap pilot_gap transmit}
set port_groups {
  south deskew_gap {cfg_* clk_core rst_core_n}
  north deskew_gap {scan_* test_mode}
  south transmit {tx_in* clk_tx rst_tx_n}
  north transmit {tx_out*}
}
foreach row_name {north south} row [list $north_row $south_row] {
  foreach name $channel_names {
    set channel_nets($row_name,$name) {}
  }
  set index 0
  foreach inst $row {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      # y counts from the die-facing edge
      if {[band_edge $row_name $inst] eq "south"} {
        set y [expr {$height - $y}]
      }
      set nearest [expr {min($x, $width - $x, $y, $height - $y)}]
      if {$nearest == $height - $y} continue
      set side [expr {$x < $width / 2 ? $index : $index + 1}]
      if {$nearest == $x} {
        set side $index
      } elseif {$nearest == $width - $x} {
        set side [expr {$index + 1}]
      }
      set key [$net getName]
      if {[is_tie $net]} {
        set key [$inst getName]/[[$iterm getMTerm] getName]
      }
      lappend channel_nets($row_name,[lindex $channel_names $side]) $key
    }
    incr index
  }
}
foreach {row_name name patterns} $port_groups {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend channel_nets($row_name,$name) [[$bterm getNet] getName]
      }
    }
  }
}

# Size the channels
# A channel offers met2 and met4 tracks, of which 85% are counted as usable beside the
# grid's met4 straps, their via stacks and the access to the macros' side pins. In run r05
# the south deskew gap and the west channel carried exactly their count at 70% with no
# global routing overflow. Each channel gets the width at which its nets take at most 90%
# of its usable tracks, and at least 15 um; the width that the outline leaves over goes to
# the transmit channel (see below).
set site_width 0.46
set row_height 2.72
set track_use 0.85
set net_share 0.90
set least_channel 15.0
set tracks_per_um [expr {(1 / 0.46 + 1 / 0.92) * $track_use}]
set channel_nets_most [dict create]
set channel_width [dict create]
foreach name $channel_names {
  set most 0
  foreach row_name {north south} {
    set most [expr {max($most, [llength [lsort -unique $channel_nets($row_name,$name)]])}]
  }
  dict set channel_nets_most $name $most
  set needed [expr {ceil($most / $net_share / $tracks_per_um / $site_width) * $site_width}]
  dict set channel_width $name [expr {max($needed, $least_channel)}]
  puts "floorplan: $name channels carry up to $most nets and need [format %.2f [dict get $channel_width $name]] um"
}

# Size the core
# The outline is derived from the frozen netlist's 531,612 um2 of cells, scan flops counted,
# at 38% of the area outside the macros and at 1.5:1. Later changes to the RTL move the
# starting utilization, not the outline. The macro row with its channels sets the least
# width.
# The specification asks for 45%, which leaves a band 467 um high whose horizontal tracks
# cannot carry the band's east-west nets: in run r10 global routing left 706 overflow and the
# detailed router 90,830 markers after its second iteration. At 38% the band is 517 um high
# and the first global route of run r11 left none.
set frozen_cell_area 531612.0
set utilization 0.38
set aspect 1.5
set edge_channel 20.0
set row_width [expr {2 * $deskew_width + $pilot_width + [tcl::mathop::+ {*}[dict values $channel_width]] + 3 * $site_width}]
set core_width [expr {sqrt(($macro_area + $frozen_cell_area / $utilization) * $aspect)}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
if {$core_width < $row_width} {
  puts "floorplan: warning: the cells need a core [format %.1f $core_width] um wide, below the macro row's [format %.1f $row_width] um"
  set core_width [expr {ceil($row_width / $site_width) * $site_width}]
}

# Give the spare width of the row to the transmit channel
# The transmit channel keeps rows for the two transmit stages beside the pilot RAMs, whose
# cells and pins take tracks that the net count does not see. In runs r08 and r09 global
# routing overflowed only at the east end, over the pilot RAMs and at the pilot gap's
# mouth, while the west channel and the deskew gap had tracks to spare.
set spare [expr {$core_width - $row_width}]
dict set channel_width transmit [expr {[dict get $channel_width transmit] + floor($spare / $site_width) * $site_width}]
foreach name $channel_names {
  puts "floorplan: $name channel [format %.2f [dict get $channel_width $name]] um"
}
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set core_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.1f [expr {100 * $core_utilization}]]%"

# Leave a margin for the pins
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Make routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place the macro rows
# Each macro faces its band edge (see band_edge) to the band between the rows, and its other
# data edge to the die edge across its edge channel. The pilot RAMs line up with the deskew
# RAMs on the band side, which leaves them a deeper edge channel, with room for the three
# rows of their port 1 read registers.
set edge_offset [expr {ceil($edge_channel / $row_height) * $row_height}]
set south_y [expr {$core_bottom + $edge_offset}]
set north_top [expr {$core_top - $edge_offset}]
set columns {}
set x [expr {$core_left + [dict get $channel_width west]}]
foreach width [list $deskew_width $deskew_width $pilot_width] name {deskew_gap pilot_gap transmit} {
  lappend columns [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
  set x [expr {[lindex $columns end] + $width + [dict get $channel_width $name]}]
}
foreach inst $north_row x $columns {
  place_macro -macro_name [$inst getName] -location [list $x [expr {$north_top - $deskew_height}]] \
    -orientation [macro_orientation north $inst] -exact
  $inst setPlacementStatus FIRM
}
foreach inst $south_row x $columns {
  set height [um [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$south_y + $deskew_height - $height}]] \
    -orientation [macro_orientation south $inst] -exact
  $inst setPlacementStatus FIRM
}

# Check the macros
source flow/checks.tcl
check_macros
set band_bottom [expr {$south_y + $deskew_height}]
set band_top [expr {$north_top - $deskew_height}]

# Keep cells out of the macro rows
# The channels around the macros carry their port 0 nets and the through nets, so their rows
# are removed. The transmit channel east of the pilot RAMs keeps its rows within the depth of
# the two transmit stages at the core edges, and so does the mouth of each deskew gap up to
# the macros' outer edge, so that the configuration and test ports get their buffers at the
# pins. Between the stages the transmit channel carries only wires.
set keepout 5.0
set stage_depth 150.0
foreach row_insts [list $north_row $south_row] {
  set west_box [[lindex $row_insts 0] getBBox]
  set middle_box [[lindex $row_insts 1] getBBox]
  set east_box [[lindex $row_insts end] getBBox]
  if {[um [$west_box yMin]] > ($core_bottom + $core_top) / 2} {
    set bottom [expr {[um [$west_box yMin]] - $keepout}]
    set top $core_top
    set mouth_bottom [um [$west_box yMax]]
    set mouth_top $core_top
  } else {
    set bottom $core_bottom
    set top [expr {[um [$west_box yMax]] + $keepout}]
    set mouth_bottom $core_bottom
    set mouth_top [um [$west_box yMin]]
  }
  set channel_left [expr {$core_left + ceil(([um [$east_box xMax]] + $keepout - $core_left) / $site_width) * $site_width}]
  set mouth_left [expr {$core_left + ceil(([um [$west_box xMax]] + $keepout - $core_left) / $site_width) * $site_width}]
  set mouth_right [expr {[um [$middle_box xMin]] - $keepout}]

  # Keep four whole rows beyond the pilot RAM's outer edge for its port 1 read registers
  # The rows run on east into the transmit channel, so that their rails meet the grid there.
  # Their part beside the macro is named apart, because global placement keeps it for the
  # cells of the macro's pins. Runs r17 and r18 kept three row heights from the keep-out,
  # which hold two whole rows: the pin cells filled them to 80-84% at placement, and in run
  # r17 global routing gave 16 of 17 resized cells there their former sizes back for want of
  # room (the pilot RAM 1 read multiplexer then missed setup by 0.773 ns).
  set read_rows 4
  set read_left [expr {$core_left + ceil(([um [$east_box xMin]] - $core_left) / $site_width) * $site_width}]
  if {$mouth_top == $core_top} {
    set read_bottom [expr {$core_bottom + ceil(([um [$east_box yMax]] + $keepout - $core_bottom) / $row_height) * $row_height}]
  } else {
    set read_bottom [expr {$core_bottom + (floor(([um [$east_box yMin]] - $keepout - $core_bottom) / $row_height) - $read_rows) * $row_height}]
  }
  set read_top [expr {$read_bottom + $read_rows * $row_height + 0.01}]
  set read_bottom [expr {$read_bottom - 0.01}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $bottom || [um [$box yMin]] >= $top} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {[um $y] >= $read_bottom && [um $y] + $row_height <= $read_top} {
      set sites [expr {int(round(($channel_left - $read_left) / $site_width))}]
      odb::dbRow_create $block ${name}_read $site [expr {round($read_left * $dbu)}] $y $orient HORIZONTAL $sites [$site getWidth]
    }
    if {[um $y] + $row_height <= $core_bottom + $stage_depth || [um $y] >= $core_top - $stage_depth} {
      set sites [expr {int(round(($core_right - $channel_left) / $site_width))}]
      odb::dbRow_create $block $name $site [expr {round($channel_left * $dbu)}] $y $orient HORIZONTAL $sites [$site getWidth]
    }
    if {[um $y] >= $mouth_bottom && [um $y] + $row_height <= $mouth_top} {
      set sites [expr {int(($mouth_right - $mouth_left) / $site_width)}]
      odb::dbRow_create $block ${name}_mouth $site [expr {round($mouth_left * $dbu)}] $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# Cut rows around the macros and insert taps
# The keep-out leaves room to reach the macros' side pins on met3.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $keepout -halo_width_y $keepout

# Place pins
# Pins sit on their layer's tracks: met3 on the west and east edges, met2 on the south and
# north edges.
proc place_edge_pins {names edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer met3 -location [list 0.5 $position] -pin_size {1.0 0.3} }
      east { place_pin -pin_name $name -layer met3 -location [list [expr {$::die_width - 0.5}] $position] -pin_size {1.0 0.3} }
      south { place_pin -pin_name $name -layer met2 -location [list $position 0.5] -pin_size {0.28 1.0} }
      north { place_pin -pin_name $name -layer met2 -location [list $position [expr {$::die_height - 0.5}]] -pin_size {0.28 1.0} }
    }
    set position [expr {$position + $pitch}]
  }
}
proc on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}
proc bus {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the lanes on the west edge
# Lanes 0 to 3 run from north to south across the band, each in one group with its clock first.
set lane_pitch 2.72
set lane_slot [expr {($band_top - $band_bottom) / 4}]
foreach lane {0 1 2 3} {
  set names [concat rxl_clk$lane rst_rxl${lane}_n rxl_valid$lane rxl_marker$lane [bus rxl_data$lane 24]]
  set centre [expr {$band_top - ($lane + 0.5) * $lane_slot}]
  set start [on_track [expr {$centre + ([llength $names] - 1) * $lane_pitch / 2}] 0.34 0.68]
  place_edge_pins $names west $start -$lane_pitch
}

# Place the decoder stream on the east edge
set names [concat dec_valid dec_ready [bus dec_data 128]]
set start [on_track [expr {($band_top + $band_bottom) / 2 + ([llength $names] - 1) * $lane_pitch / 2}] 0.34 0.68]
place_edge_pins $names east $start -$lane_pitch

# Place the core clock, reset and configuration at the south deskew gap
set bus_pitch 0.92
set gap_left [um [[[lindex $south_row 0] getBBox] xMax]]
set gap_right [um [[[lindex $south_row 1] getBBox] xMin]]
set names [concat [bus cfg_in_data 32] cfg_in_first cfg_in_last cfg_in_valid cfg_in_ready \
  clk_core rst_core_n \
  cfg_out_ready cfg_out_valid cfg_out_last cfg_out_first [bus cfg_out_data 32]]
set start [on_track [expr {($gap_left + $gap_right) / 2 - ([llength $names] - 1) * $bus_pitch / 2}] 0.23 0.46]
place_edge_pins $names south $start $bus_pitch

# Place the test ports at the north deskew gap
set gap_left [um [[[lindex $north_row 0] getBBox] xMax]]
set gap_right [um [[[lindex $north_row 1] getBBox] xMin]]
set names [concat [bus scan_in 12] scan_clk test_mode scan_en [bus scan_out 12]]
set start [on_track [expr {($gap_left + $gap_right) / 2 - ([llength $names] - 1) * $bus_pitch / 2}] 0.23 0.46]
place_edge_pins $names north $start $bus_pitch

# Place the transmit bus across the transmit channel
# Bit k leaves the north edge straight above the point where it enters the south edge.
# The bus is wider than the channel, so it is centred on the channel where the die edge
# allows and otherwise ends at the die edge, to keep as few of its nets as possible in the
# pilot RAMs' edge channels.
set channel_left [um [[[lindex $south_row 2] getBBox] xMax]]
set channel_centre [expr {($channel_left + $core_right) / 2}]
set names [concat [bus tx_in 144] clk_tx rst_tx_n]
set span [expr {([llength $names] - 1) * $bus_pitch}]
set start [on_track [expr {min($channel_centre - $span / 2, $die_width - 1.0 - $span)}] 0.23 0.46]
place_edge_pins $names south $start $bus_pitch
place_edge_pins [bus tx_out 144] north $start $bus_pitch

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Check the channels
# Besides the vertical channels, each macro's edge channel carries the nets of its die-facing
# pins and of the ports beneath it, each toward the channel that it passes. It offers met3
# tracks and half the met1 tracks, with the same 70% counted as usable.
set edge_tracks_per_um [expr {(1 / 0.68 + 0.5 / 0.34) * $track_use}]
set report [open $::env(FLOW_DIR)/channels.rpt w]
puts $report [format "%-6s %-24s %8s %6s %7s" row channel width nets tracks]
set short 0
proc check_channel {row_name name width nets tracks least} {
  puts $::report [format "%-6s %-24s %8.2f %6d %7d" $row_name $name $width $nets $tracks]
  puts "floorplan: $row_name $name channel [format %.2f $width] um, $nets nets, $tracks usable tracks"
  if {$nets > $tracks || $width < $least - 0.01} {
    puts "floorplan: error: $row_name $name channel is short"
    set ::short 1
  }
}
foreach row_name {north south} row [list $north_row $south_row] {
  set edges [list $core_left]
  foreach inst $row {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
  lappend edges $core_right
  foreach name $channel_names {left right} $edges {
    set nets [llength [lsort -unique $channel_nets($row_name,$name)]]
    set width [expr {$right - $left}]
    check_channel $row_name $name $width $nets [expr {int($width * $tracks_per_um)}] [dict get $channel_width $name]
  }

  set edge_y [expr {$row_name eq "north" ? $die_height : 0}]
  foreach inst $row {
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set outer [expr {$row_name eq "north" ? [um [$box yMax]] : [um [$box yMin]]}]
    set height [expr {$row_name eq "north" ? $core_top - $outer : $outer - $core_bottom}]
    set westward {}
    set eastward {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {abs([um [expr {$row_name eq "north" ? [$pin yMax] : [$pin yMin]}]] - $outer) > 1.0} continue
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set key [$net getName]
      if {[is_tie $net]} {
        set key [$inst getName]/[[$iterm getMTerm] getName]
      }
      if {$x - $left < $right - $x} {
        lappend westward $key
      } else {
        lappend eastward $key
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set pin [$bterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      if {abs([um [$pin yMin]] - $edge_y) > 1.0 && abs([um [$pin yMax]] - $edge_y) > 1.0} continue
      if {$x <= $left || $x >= $right} continue
      if {$x - $left < $right - $x} {
        lappend westward [[$bterm getNet] getName]
      } else {
        lappend eastward [[$bterm getNet] getName]
      }
    }
    set nets [expr {max([llength [lsort -unique $westward]], [llength [lsort -unique $eastward]])}]
    set name "edge of [lindex [split [$inst getName] .] 0]"
    check_channel $row_name $name $height $nets [expr {int($height * $edge_tracks_per_um)}] $edge_channel
  }
}
close $report
if {$short} {
  error "floorplan: a channel is short of tracks or width"
}

write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
