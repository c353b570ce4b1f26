# Antenna diodes at the gates that break a rule on the routed layout
# Reads the hold-chain stage's route, finds each gate pin that check_antennas reports over a
# ratio, and puts one diode beside that pin's cell, joined to its net. Only the diodes are
# legalized, and only the wires of the nets that get one are destroyed and routed again.
# repair_antennas served on the guides of global routing, where it gives no second diode to
# a net that has one (GRT-0243), and on run r22's routed wires, where it gave 2,215 diodes to
# 456 nets but left 3,799 nets to route and its route did not converge (21,820 markers after
# the second iteration). One diode_2 beside the gate lifts the met3 side-area limit from 400
# to about 2,770 under the kit's rule, above run r21's worst ratio of 1,583.52.

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/eco.odb
read_db $::env(FLOW_DIR)/eco.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/supplies.tcl
source flow/checks.tcl
source flow/route_retry.tcl
source flow/detail_route_common.tcl
set block [ord::get_db_block]
set report $::env(FLOW_DIR)/route_diodes.rpt
set before_report $::env(FLOW_DIR)/route_diodes_before.rpt
set after_report $::env(FLOW_DIR)/route_diodes_antennas.rpt
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} {
  error "route_diodes: no master sky130_fd_sc_hd__diode_2"
}

# Read the violating gate pins of each net from a check_antennas report
proc violating_pins {report} {
  require_files $report
  set pins [dict create]
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+) \(\S+\)$} $line -> pin]} {
      if {$net eq ""} {
        error "route_diodes: pin $pin outside a net in $report"
      }
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        error "route_diodes: violation outside a pin in $report: $line"
      }
      dict set pins $pin $net
    } elseif {[string match "*Pin:*" $line] || [string match "*Net:*" $line]} {
      error "route_diodes: unparsed line in $report: $line"
    }
  }
  close $stream
  return $pins
}

set violations [check_antennas -report_file $before_report]
set pins [violating_pins $before_report]
set nets [lsort -unique [dict values $pins]]
puts "route_diodes: $violations nets over an antenna ratio, [dict size $pins] gate pins on [llength $nets] nets"
if {[llength $nets] != $violations} {
  error "route_diodes: check_antennas counts $violations nets, its report names [llength $nets]"
}
set file [open $report w]
puts $file "Antenna diodes on the hold-chain stage's route (eco.odb)\n"
puts $file "Before: $violations nets over an antenna ratio, [dict size $pins] gate pins"
close $file
if {$violations == 0} {
  write_db $::env(FLOW_DIR)/diodes.odb
  exit
}

# Put one diode on each violating gate's cell, joined to the gate's net
global_route -start_incremental
set diodes {}
set gates [dict create]
set touched [dict create]
dict for {name net_name} $pins {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "route_diodes: $name on $net_name is not in the database"
  }
  set gate [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$gate eq "NULL" || [$gate getNet] ne $net} {
    error "route_diodes: $name is not a pin of $net_name"
  }
  # The diode starts at the gate pin itself, since an SRAM's origin is far from its pins
  set box [$gate getBBox]
  set diode [odb::dbInst_create $block $diode_master route_diode_[llength $diodes]]
  [$diode findITerm DIODE] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  dict set gates $diode $gate
}
global_connect

# Legalize the diodes alone, with the decap taken out and put back
set removed 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep only the diodes that landed beside their gate
# Where the rows around a gate are full, legalization takes its diode far away, where it
# guards nothing and lengthens the net. On run r21's hold-chain database, placed at the cells'
# origins, 110 of 546 diodes landed more than 20 um from every pin of their net.
set reach 15.0
set unit [$block getDbUnitsPerMicron]
set kept {}
set dropped 0
foreach diode $diodes {
  set gate [dict get $gates $diode]
  set box [$gate getBBox]
  set diode_box [$diode getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - ([$diode_box xMin] + [$diode_box xMax]) / 2.0) + \
    abs(([$box yMin] + [$box yMax]) / 2.0 - ([$diode_box yMin] + [$diode_box yMax]) / 2.0)) / $unit}]
  if {$distance > $reach} {
    puts [format "route_diodes: the diode of %s/%s landed %.1f um away, taken out" [[$gate getInst] getName] [[$gate getMTerm] getName] $distance]
    odb::dbInst_destroy $diode
    incr dropped
  } else {
    lappend kept $diode
    dict set touched [$gate getNet] 1
  }
}
set diodes $kept
puts "route_diodes: $dropped diodes taken out, more than $reach um from their gate"

# Route the nets with a new diode again
dict for {net -} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_diodes: [llength $diodes] diodes on [dict size $touched] nets, $removed decap cells taken out and put back"
global_route -end_incremental -allow_congestion
place_decaps
check_supplies

set_routing_layers -signal met1-met4 -clock met3-met4
set start [clock seconds]
set markers [route_with_retries -output_drc $::env(FLOW_DIR)/route_diodes_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter 40]
puts "route_diodes: routed in [expr {[clock seconds] - $start}] s, $markers routing violations left"
if {![design_is_routed -verbose]} {
  write_db $::env(FLOW_DIR)/route_diodes_failed.odb
  error "route_diodes: nets are left unrouted, database kept as route_diodes_failed.odb"
}
set violations [check_antennas -report_file $after_report]
set file [open $report a]
puts $file "[llength $diodes] diodes on [dict size $touched] nets; $dropped diodes taken out, more than $reach um from their gate"
puts $file "After: $markers routing violations, $violations nets over an antenna ratio"
close $file
puts "route_diodes: $markers routing violations and $violations antenna violations left"
if {$markers > 0} {
  puts "route_diodes: warning: routing is not clean: $markers routing violations (see route_diodes_drc.rpt)"
}
check_supplies
write_db $::env(FLOW_DIR)/diodes.odb
