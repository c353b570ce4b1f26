# ECO timing views and figures

# Stop on a missing input
proc require_files {args} {
  foreach file $args {
    if {![file isfile $file]} {
      error "eco: $file is missing"
    }
  }
}

# Name every net apart from the instances
# The clock tree stage names some buffers and their output nets alike, and the SPEF reader
# then takes the net's inner nodes for the buffer's pins and drops their parasitics. The
# extraction session and the change session rename alike, so that the SPEF names the nets
# of the database that reads it.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "eco: $renamed nets renamed apart from instances of the same name"
}

# Extract the routed wires with the nominal rules, as in the final stage
# The extractor orders every net's wire in place, and the router cannot read some of the
# ordered wires: on run r14's layout the change session, which extracted in the session that
# wrote its database, left 85 nets whose wires the router refused as non-orthogonal
# (DRT-1010), while it reads route.odb itself without that error. The net at the first such
# wire (a deskew memory address, whose cells the change did not touch) had the same segments
# in both databases in another order. So a database that the router reads again is never
# written after extraction: the change session reads this SPEF from a session of its own
# (flow/eco_extract.tcl), and the routing session extracts only after writing eco.odb.
proc extract_eco_spef {spef} {
  require_files $::env(FLOW_DIR)/rcx_patterns.rules
  set start [clock seconds]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "eco: extracted in [expr {[clock seconds] - $start}] s"
}

# Read the functional mode at both corners, then the wires from a SPEF
# The mode's ports count their budgets from the registers' mean clock arrival (a reference
# pin at every corner), which the sign-off's SDC helper can give only once the corners
# exist, and to one mode per session: a port that has a delay with a reference pin takes no
# other delay. With both modes loaded, the first ECO run (on run r13's layout) timed every
# port from an ideal clock, saw 507 hold misses of up to 2.9 ns at the ports in func and
# 790 in shift, and its hold repair left the worst setup at -2.09 ns but took its TNS from
# -77.5 to -439.1 ns (171 to 619 endpoints). So the ECO repairs in mode func, as every
# earlier stage does, and mode shift is left to the sign-off.
proc read_eco_views {spef} {
  require_files $::env(LIB_SLOW) $::env(LIB_FAST) {*}$::env(SRAM_RUN_LIBS) constraints/func.sdc $spef
  source flow/corners.tcl
  set ::clock_tree_built 1
  read_sdc_checked constraints/func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Read the router's last count of markers from the detailed routing log
proc routed_markers {log} {
  if {![file isfile $log]} {
    return "unknown (no $log)"
  }
  set stream [open $log]
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?\s*$} [read $stream]]
  close $stream
  if {![llength $counts]} {
    return "unknown (no count in $log)"
  }
  return [lindex $counts end]
}

# Write setup and hold of each corner in mode func and the electrical counts to the log and the report
proc report_eco_figures {title report {markers ""}} {
  set file [open $report a]
  puts $file "$title"
  puts $file [format "%-11s %-6s %10s %12s %10s" corner check "WNS (ns)" "TNS (ns)" failing]
  foreach scene {slow fast} {
    set scene_object [sta::find_scene $scene]
    foreach check {setup hold} min_max {max min} {
      set worst [expr {[sta::worst_slack_scene $scene_object $min_max] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene_object $min_max] * 1e9}]
      set failing [llength [find_timing_paths -scenes $scene -path_delay $min_max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
      set line [format "%-11s %-6s %10.3f %12.3f %10d" $scene $check $worst $total $failing]
      puts $file $line
      puts "eco: $line"
    }
  }

  # Count the electrical violators of each corner
  # The limits are the same in both modes, so the functional mode stands for both.
  foreach scene {slow fast} {
    set violators $::env(FLOW_DIR)/eco_electrical_$scene.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $violators
    set counts {slew 0 capacitance 0 fanout 0}
    set check ""
    set stream [open $violators]
    while {[gets $stream line] >= 0} {
      if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> check]} continue
      if {[string match "*(VIOLATED)*" $line]} {
        if {$check eq ""} {
          error "eco: violator outside a section in $violators"
        }
        dict incr counts $check
      }
    }
    close $stream
    set line [format "%-11s violators: slew %d, capacitance %d, fanout %d" $scene {*}[dict values $counts]]
    puts $file $line
    puts "eco: $line"
  }
  if {$markers ne ""} {
    puts $file "router markers $markers"
    puts "eco: router markers $markers"
  }
  puts $file ""
  close $file
}
