# Scan chain stitching

read_db $::env(FLOW_DIR)/place.odb
source flow/libraries.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc is_buffer {master} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} $master
}

# Walk a clock net back to its functional clock port
# The walk passes buffers and clock gates and stops at the test clock mux, whose A0 input
# carries the functional clock. An inverter on the way would turn a flop into a falling-edge
# one in shift, so it fails like any other cell that the walk does not expect.
proc clock_domain {net} {
  global domain_of_net functional_clocks
  set start $net
  if {[info exists domain_of_net($start)]} {
    return $domain_of_net($start)
  }
  set mux NULL
  while {$net ne "NULL" && $mux eq "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" && [llength [$net getBTerms]]} {
      error "scan_chains: clock net [$start getName] reaches port [[lindex [$net getBTerms] 0] getName] without a clock mux"
    }
    if {$driver eq "NULL"} {
      error "scan_chains: clock net [$start getName] leads to [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_clk_mux_* [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* $master]} {
      set mux $inst
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_chains: clock net [$start getName] passes [$inst getName] ($master), which is no buffer, clock gate or clock mux"
    }
  }
  if {$mux eq "NULL"} {
    error "scan_chains: clock net [$start getName] ends on an open pin"
  }

  # Follow A0 through the port buffer to the clock port
  set net [[$mux findITerm A0] getNet]
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$port ni $functional_clocks} {
    error "scan_chains: A0 of [$mux getName] does not come from a functional clock port"
  }
  set domain_of_net($start) $port
  return $port
}

# Collect the scan flops by clock domain
# Every flop must shift on the rising edge of scan_clk, since no chain has a lockup latch.
set functional_clocks {clk_core rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx}
set domains [dict create]
set x_of [dict create]
set y_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__sdf([a-z]+)_[0-9]+$} $master -> kind]} continue
  if {![string match *p $kind]} {
    error "scan_chains: [$inst getName] ($master) is not clocked on the rising edge"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_chains: [$inst getName] has no clock"
  }
  dict lappend domains [clock_domain $clock_net] $inst
  set box [$inst getBBox]
  dict set x_of $inst [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set y_of $inst [expr {([$box yMin] + [$box yMax]) / 2}]
  incr flop_count
}
foreach clock $functional_clocks {
  if {![dict exists $domains $clock]} {
    error "scan_chains: no scan flop is clocked by $clock"
  }
  puts "scan_chains: [llength [dict get $domains $clock]] flops in $clock"
}

proc by_x {first second} {
  global x_of
  expr {[dict get $x_of $first] - [dict get $x_of $second]}
}

# Order flops in bands across a region, alternating direction
# The band height is the spacing of flops spread evenly over the region times the square
# root of two, which is about the best height for a serpentine path. The directions are
# chosen so that the last band ends on the east side when east_last is set.
proc band_order {insts southward east_last} {
  global x_of y_of
  if {![llength $insts]} {
    return {}
  }
  set ys [lmap inst $insts { dict get $y_of $inst }]
  set xs [lmap inst $insts { dict get $x_of $inst }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, $top - $bottom)}]
  set band [expr {max(2720.0, sqrt(2.0 * $width * $height / [llength $insts]))}]
  set bands [dict create]
  foreach inst $insts {
    if {$southward} {
      set index [expr {int(($top - [dict get $y_of $inst]) / $band)}]
    } else {
      set index [expr {int(([dict get $y_of $inst] - $bottom) / $band)}]
    }
    dict lappend bands $index $inst
  }
  set indexes [lsort -integer [dict keys $bands]]
  set order {}
  set count [llength $indexes]
  foreach index $indexes {
    set row [lsort -command by_x [dict get $bands $index]]
    set remaining [expr {$count - 1 - [lsearch -exact $indexes $index]}]
    if {($remaining % 2 == 0) != $east_last} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Order one chain as a U
# The west half runs from north to south and the east half back north, so that both ends
# of the chain lie near the test ports on the north edge.
proc chain_order {insts} {
  set sorted [lsort -command by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  return [concat [band_order $west 1 1] [lreverse [band_order $east 1 0]]]
}

proc is_first_stage {inst} {
  regexp {(^|\.)meta_q($|\\?\[|\$)} [$inst getName]
}

# A flop that launches a crossing, such as a Gray pointer bit, must not end a chain either:
# its output would also drive the long wire to scan_out and slow the crossing.
proc launches_crossing {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_first_stage [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc unfit_end {inst} {
  expr {[is_first_stage $inst] || [launches_crossing $inst]}
}

# Split the core flops into regions from west to east
set core_chains 7
set chains {}
set core [lsort -command by_x [dict get $domains clk_core]]
set total [llength $core]
for {set region 0} {$region < $core_chains} {incr region} {
  set first [expr {$region * $total / $core_chains}]
  set last [expr {($region + 1) * $total / $core_chains - 1}]
  lappend chains clk_core [lrange $core $first $last]
}
foreach clock {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx} {
  lappend chains $clock [dict get $domains $clock]
}

# Order every chain and keep crossing flops off the end
# A first stage on the end would drive scan_out, which the crossing check fails, and a flop
# that launches a crossing would slow it, so the last flop that is neither is moved to the end.
set orders {}
foreach {clock insts} $chains {
  set order [chain_order $insts]
  if {[unfit_end [lindex $order end]]} {
    set position [llength $order]
    while {[incr position -1] >= 0 && [unfit_end [lindex $order $position]]} {}
    if {$position < 0} {
      error "scan_chains: a $clock chain holds only crossing flops"
    }
    set moved [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $moved
    puts "scan_chains: chain [expr {[llength $orders] / 2}] ends on [plain_name [$moved getName]] in place of a crossing flop"
  }
  lappend orders $clock $order
}

# Find the net behind a scan input port buffer
proc scan_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_chains: port $port is missing or unconnected"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $loads]} {
    return $net
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[llength $loads] == 1 && [[$load getMTerm] getName] eq "SCD"} {
    return $net
  }
  if {[llength $loads] != 1 || ![is_buffer [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    error "scan_chains: port $port does not end on one port buffer"
  }
  return [[$inst findITerm X] getNet]
}

# Find the pin that drives a scan output port
# That is the port buffer's input, or the port itself where the tie drives it directly.
proc scan_output_sink {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_chains: port $port is missing or unconnected"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL"} {
    error "scan_chains: port $port has no driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[is_buffer $master]} {
    return [[$driver getInst] findITerm A]
  }
  if {[string match sky130_fd_sc_hd__conb_* $master]} {
    return $bterm
  }
  error "scan_chains: port $port is driven by [[$driver getInst] getName] ($master), not by a port buffer or a tie"
}

# Remove a tie cell that has no load left
proc remove_idle_tie {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    $iterm disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  return 1
}

proc distance {first_x first_y second_x second_y} {
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

proc port_xy {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch each chain from scan_in[k] to scan_out[k]
# Chain k takes scan_in[k] and scan_out[k]. Chains 0 to 6 are the core regions from west to
# east, chains 7 to 10 the lanes 0 to 3 and chain 11 the transmit domain.
set removed_ties 0
set new_nets 0
set index 0
foreach {clock order} $orders {
  set net [scan_input_net "scan_in\[$index\]"]
  lassign [port_xy "scan_in\[$index\]"] x y
  set wire 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_link_[incr new_nets]]
    }
    set net [$q getNet]
    set wire [expr {$wire + [distance $x $y [dict get $x_of $inst] [dict get $y_of $inst]]}]
    set x [dict get $x_of $inst]
    set y [dict get $y_of $inst]
  }

  # Drive scan_out from the last flop in place of its tie
  set port "scan_out\[$index\]"
  set sink [scan_output_sink $port]
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  set ties {}
  set others [llength [$old_net getBTerms]]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } else {
      incr others
    }
  }
  if {!$others} {
    odb::dbNet_destroy $old_net
    foreach inst $ties {
      incr removed_ties [remove_idle_tie $inst]
    }
  }
  lassign [port_xy $port] port_x port_y
  set wire [expr {$wire + [distance $x $y $port_x $port_y]}]
  puts [format "scan_chains: chain %d %-8s %5d flops, %.1f mm of links" $index $clock [llength $order] [expr {$wire / $dbu / 1000.0}]]
  incr index
}
puts "scan_chains: $removed_ties tie cells removed"

# Buffer the scan inputs at their pins
# Global placement gives scan_in no port buffer, because the ports have no load until the
# chains exist. Each new buffer is legalized with every other cell locked, so that nothing
# placed before moves.
set buffers {}
for {set index 0} {$index < [llength $orders] / 2} {incr index} {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  if {[scan_input_net $port] ne $net} continue
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
  set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} {
    error "scan_chains: no buffer was inserted at $port"
  }

  # Drop the number that insert_buffer appends to the names
  set buffer [lindex $loads 0]
  if {![$buffer rename scan_in_buffer_$index] || ![[[$buffer findITerm X] getNet] rename scan_in_buffered_$index]} {
    error "scan_chains: the buffer of $port cannot take the name scan_in_buffer_$index"
  }
  lappend buffers $buffer
}
if {[llength $buffers]} {
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    puts [format "scan_chains: %s placed at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict for {inst place} $places {
    if {$inst ni $buffers && [$inst getLocation] ne $place} {
      error "scan_chains: [$inst getName] moved while the scan input buffers were placed"
    }
  }
  check_supplies
}
puts "scan_chains: [llength $buffers] scan input buffers inserted"

# Check every chain by walking it from its input port
# Each net on the way must feed exactly one scan input, and the walk must meet the planned
# flops in the planned order, all in the chain's domain, and end at its output port.
set visited [dict create]
set index 0
foreach {clock order} $orders {
  set net [scan_input_net "scan_in\[$index\]"]
  set length 0
  while {1} {
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_loads $iterm
      }
    }
    if {![llength $scan_loads]} break
    if {[llength $scan_loads] > 1} {
      error "scan_chains: chain $index: net [$net getName] feeds [llength $scan_loads] scan inputs"
    }
    set inst [[lindex $scan_loads 0] getInst]
    if {[dict exists $visited $inst]} {
      error "scan_chains: chain $index: [$inst getName] is reached twice"
    }
    if {$inst ne [lindex $order $length]} {
      error "scan_chains: chain $index: flop $length is [$inst getName], not the planned one"
    }
    dict set visited $inst $index
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ne $clock} {
      error "scan_chains: chain $index: [$inst getName] is in $domain, not $clock"
    }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      error "scan_chains: [$inst getName] has no scan enable"
    }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$port_net ne $net && ($driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]
      || [[[$driver getInst] findITerm A] getNet] ne $net)} {
    error "scan_chains: chain $index does not end at scan_out\[$index\]"
  }
  if {$length != [llength $order]} {
    error "scan_chains: chain $index has $length flops from port to port, [llength $order] planned"
  }
  if {[is_first_stage $inst]} {
    error "scan_chains: chain $index ends on the synchronizer first stage [$inst getName]"
  }
  if {[launches_crossing $inst]} {
    error "scan_chains: chain $index ends on [$inst getName], which launches a crossing"
  }
  incr index
}
if {[dict size $visited] != $flop_count} {
  error "scan_chains: the chains hold [dict size $visited] of $flop_count scan flops"
}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    error "scan_chains: [$inst getName] has an open scan input"
  }
}
puts "scan_chains: 12 chains hold all $flop_count scan flops, each in its own clock domain"

# Check that nothing moved out of the rows
check_placement -verbose
puts "scan_chains: placement is legal"

# Write the chains in shift order
set file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $file "# scan chains of gannat_cpr in shift order, chain k from scan_in\[k\] to scan_out\[k\]"
set index 0
foreach {clock order} $orders {
  puts $file "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $file [plain_name [$inst getName]]
  }
  incr index
}
close $file

write_db $::env(FLOW_DIR)/scan_chains.odb
