# RTL change on the routed layout
# Puts the changes of the RTL patch in eco/ into the routed database of the hold-chain stage
# (CHANGE_BASE): scripts/rtl_change.py reads its netlist and writes the edits, which are made
# here. The new cells are legalized with every other cell held in place, and the nets whose
# pins changed or moved are made again for the routing session (flow/route_repair_route.tcl
# with CHANGE_STAGE=rtl_change). The sign-off's equivalence check proves the result equal to
# the synthesis of the patched RTL.

source flow/eco_common.tcl
set base $::env(CHANGE_BASE)
require_files $base scripts/rtl_change.py
read_db $base
set_thread_count $::env(THREADS)
source flow/supplies.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find an object by its name, with the brackets of a flat name escaped or not
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found {}
  foreach candidate [lsort -unique [list $name [string map {[ \\[ ] \\]} $name]]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    error "rtl_change: [string tolower $kind] $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc net_of {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match rtl_change_* $name] && ![string match advance_* $name]} {
    error "rtl_change: no net $name"
  }
  return [odb::dbNet_create $block $name]
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rtl_change: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [net_of $name]
  }
}

proc new_cell {name master} {
  set object [[ord::get_db] findMaster $master]
  if {$object eq "NULL"} {
    error "rtl_change: no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $object $name]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Replace a cell by another in its place
proc replace_cell {old master name pins} {
  set inst [find_object Inst $old]
  lassign [$inst getLocation] x y
  set cell [new_cell $name $master]
  odb::dbInst_destroy $inst
  connect_pins $cell $pins
  place_at $cell $x $y
}

# Add a cell at the centre of the cells it serves
proc add_cell {name master pins anchors} {
  set cell [new_cell $name $master]
  connect_pins $cell $pins
  set xs 0
  set ys 0
  foreach anchor $anchors {
    lassign [[find_object Inst $anchor] getLocation] x y
    incr xs $x
    incr ys $y
  }
  place_at $cell [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]
}

proc move_pin {name pin net} {
  set iterm [[find_object Inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_of $net]
}

# Drive the loads of a new net from copies of advance_copy_q, up to 6 loads each
# The loads are taken in rows from the bottom, and each copy sits at the centre of its own.
proc add_advance_copies {name input} {
  set block [ord::get_db_block]
  set placeholder [net_of $name]
  set iterms [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} [$placeholder getITerms]]
  set count 0
  for {set first 0} {$first < [llength $iterms]} {incr first 6} {
    incr count
    set group [lrange $iterms $first [expr {$first + 5}]]
    set net [odb::dbNet_create $block ${name}_$count]
    set copy [new_cell u_datapath.advance_copy_q_${name}_$count sky130_fd_sc_hd__sdfxtp_4]
    [$copy findITerm D] connect [net_of $input]
    [$copy findITerm Q] connect $net
    set xs 0
    set ys 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    move_to_free_leaf [$copy getName]
    stitch_into_chain $copy
  }
  odb::dbNet_destroy $placeholder
  puts "rtl_change: [llength $iterms] gates of $name take advance from $count copies of advance_copy_q"
}

# Read the scan chains of the routed layout, each a list of flops in shift order
set chain_file $::env(CHANGE_CHAINS)
require_files $chain_file
set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    lappend chains [list $index $domain {}]
  } elseif {[llength $line] == 1 && [llength $chains]} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list $line]]
  } else {
    error "rtl_change: unparsed line of $chain_file: $line"
  }
}
close $stream

# Put a new scan flop into the clk_core chain, ahead of the flop nearest to it
# The new flop takes over that flop's scan input, with any delay cell in front of it, and
# feeds it in turn.
proc stitch_into_chain {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x0 y0
  set best ""
  set best_distance 0
  for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
    lassign [lindex $::chains $chain] index domain flops
    if {$domain ne "clk_core"} continue
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set flop [find_object Inst [lindex $flops $position]]
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $position $flop]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "rtl_change: no clk_core chain for [$inst getName]"
  }
  lassign $best chain position next
  set fixed [$next isDoNotTouch]
  $next setDoNotTouch 0
  set scan_input [$next findITerm SCD]
  set enable [[$next findITerm SCE] getNet]
  set input_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $input_net
  [$inst findITerm SCE] connect $enable
  $scan_input connect [[$inst findITerm Q] getNet]
  $next setDoNotTouch $fixed
  set flops [lindex $::chains $chain 2]
  lset ::chains $chain 2 [linsert $flops $position [$inst getName]]
  puts "rtl_change: [$inst getName] joins chain [lindex $::chains $chain 0] ahead of [$next getName], [expr {$best_distance / 1000.0}] um away"
}

# Move a register to the nearest clock leaf of clk_core without a clock gate
proc move_to_free_leaf {name} {
  set block [ord::get_db_block]
  set inst [find_object Inst $name]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x0 y0
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clk_core_leaf_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    # Walk back to the clock mux and reject any clock gate on the way
    set gated 0
    set stage [$driver getInst]
    for {set depth 0} {$depth < 16} {incr depth} {
      set master [[$stage getMaster] getName]
      if {[string match *dlclkp* $master]} {
        set gated 1
        break
      }
      if {[string match *mux2* $master]} break
      set input [$stage findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set upstream [driver_of [$input getNet]]
      if {$upstream eq "NULL"} break
      set stage [$upstream getInst]
    }
    if {$gated} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "rtl_change: no clock leaf without a gate for $name"
  }
  set old [$clock_pin getNet]
  set old_name [expr {$old eq "NULL" ? "no clock" : [$old getName]}]
  set fixed [$best isDoNotTouch]
  $inst setDoNotTouch 0
  $best setDoNotTouch 0
  if {$old ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $best
  $best setDoNotTouch $fixed
  puts "rtl_change: $name moves from $old_name to [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

# Plan the edits from the routed netlist
set netlist $::env(FLOW_DIR)/rtl_change_before.v
set edits $::env(FLOW_DIR)/rtl_change_edits.tcl
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} $netlist
puts [exec $::env(PYTHON) scripts/rtl_change.py --netlist $netlist --liberty $::env(LIB_SLOW) --out $edits]

# Make the edits, and write the chains with the new scan flops
source $edits
global_connect
set stream [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $stream "# scan chains of gannat_cpr in shift order, chain k from scan_in\[k\] to scan_out\[k\]"
foreach chain $::chains {
  lassign $chain index domain flops
  puts $stream "chain $index $domain [llength $flops]"
  foreach flop $flops {
    puts $stream $flop
  }
}
close $stream
set report [open $::env(FLOW_DIR)/rtl_change.rpt w]
puts $report "RTL change on the routed layout ($base): [expr {[exec grep -c . $edits] - 1}] edits"
close $report

# Start the incremental router before the moves
# The incremental router guides only the nets made while it runs, so every net whose pins
# changed or moved is made again below.
global_route -start_incremental

# Take out the decap, which fills every free site
set removed 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Legalize the new cells alone
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_names $name 1
  }
}
puts "rtl_change: [dict size $changed_names] cells added or replaced, $removed decap cells taken out"
set report [open $::env(FLOW_DIR)/rtl_change.rpt a]
puts $report "[dict size $changed_names] cells added or replaced"
close $report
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

# Destroy the wires of every net whose pins changed or moved, and make the net anew
proc renew_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set copy [odb::dbNet_create $block ${name}_renewed]
  $copy setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $copy setNonDefaultRule $rule
  }
  set fixed_net [$net isDoNotTouch]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy
    $inst setDoNotTouch $fixed
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  $copy rename $name
  $copy setDoNotTouch $fixed_net
}

set rerouted 0
set renewed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set moved [expr {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now}]
  }
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    lappend renewed $net
  }
}
foreach net $renewed {
  renew_net $net
}
puts "rtl_change: [llength $renewed] nets made again, wires of $rerouted nets destroyed"
set report [open $::env(FLOW_DIR)/rtl_change.rpt a]
puts $report "[llength $renewed] nets made again for the router, wires of $rerouted nets destroyed"
close $report
global_route -end_incremental -allow_congestion

# Every open net needs a guide
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "rtl_change: [llength $unguided] open nets have no guide: [lrange $unguided 0 9]"
}

source flow/detail_route_common.tcl
place_decaps
check_supplies
write_db $::env(FLOW_DIR)/rtl_change_placed.odb
