# ECO timing views and figures

# Stop on a missing input
proc require_files {args} {
  foreach file $args {
    if {![file isfile $file]} {
      error "eco: $file is missing"
    }
  }
}

# Extract the routed wires, then read both modes at both corners with the extracted SPEF
# The SPEF is read once for each scene, because several corners that share one read mix
# their annotations. The extraction rules are nominal, as in the final stage.
proc read_eco_views {spef} {
  set slow_libs [list $::env(LIB_SLOW) {*}$::env(SRAM_RUN_LIBS)]
  set fast_libs [list $::env(LIB_FAST) {*}$::env(SRAM_RUN_LIBS)]
  require_files {*}$slow_libs $::env(LIB_FAST) $::env(FLOW_DIR)/rcx_patterns.rules \
    constraints/func.sdc constraints/shift.sdc
  foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    read_liberty $lib
  }

  # Extract
  set start [clock seconds]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "eco: extracted in [expr {[clock seconds] - $start}] s"

  # Read the constraints of each mode
  # A mode must hold its constraints before a scene can name it.
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    read_sdc_checked constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }

  # Define the scenes
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
  }
  puts "eco: scenes [get_scenes]"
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

# Write setup and hold of every scene and the electrical counts to the log and the report
proc report_eco_figures {title report {markers ""}} {
  set file [open $report a]
  puts $file "$title"
  puts $file [format "%-11s %-6s %10s %12s %10s" scene check "WNS (ns)" "TNS (ns)" failing]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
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
  # The limits are the same in both modes, so the functional scenes stand for both.
  foreach scene {func_slow func_fast} {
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
