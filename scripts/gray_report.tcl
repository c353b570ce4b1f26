# Gray pointer bus arrivals

# Print a line for gray_report.py, which fails on any line that it cannot read
proc say {args} {
  puts "gray: [join $args]"
}

# Strip the escapes that database names carry
proc plain {name} {
  return [string map {"\\" ""} $name]
}

# List the drivers whose nets the SPEF leaves without parasitics
proc unannotated_drivers {} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set drivers [dict create]
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} {
      dict set drivers [plain $line] 1
    }
  }
  return $drivers
}

proc measure {} {
  set ::unannotated [dict create]
  set_thread_count $::env(GRAY_THREADS)

  # Read the design and its views
  set design $::env(GRAY_DB)
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef $::env(GRAY_LEFS) {
      read_lef $lef
    }
    read_def $design
  }
  read_liberty $::env(GRAY_LIBERTY)
  foreach lib $::env(GRAY_SRAM_LIBERTY) {
    read_liberty $lib
  }
  read_sdc $::env(GRAY_SDC)

  # Apply the specification's late derate whatever the constraints hold
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay

  # Set the clocks
  # Ideal clocks pin every launch and capture clock arrival at zero, so only the data paths
  # are left. This comes before the wire estimate, which passes over the nets of ideal clocks.
  if {$::env(GRAY_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    set_clock_latency 0 [all_clocks]
  }
  say note clocks $::env(GRAY_CLOCKS)

  # Load or estimate the parasitics
  if {$::env(GRAY_SPEF) ne ""} {
    read_spef $::env(GRAY_SPEF)
    set ::unannotated [unannotated_drivers]
    say note parasitics from $::env(GRAY_SPEF)
  } else {
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
    if {$unplaced} {
      error "$unplaced instances are not placed, so wires cannot be estimated"
    }
    source $::env(GRAY_RC_SETUP)
    estimate_parasitics -placement
    say note parasitics estimated from placement
  }

  # Measure every bit of every bus
  foreach lane {0 1 2 3} {
    foreach {bus sync source_clock sink_clock} [list \
        write u_wr_gray_sync rxl_clk$lane clk_core \
        read u_rd_gray_sync clk_core rxl_clk$lane] {
      set sinks [get_pins -quiet "u_lane_fifo$lane.$sync.meta_q*/D"]
      if {[llength $sinks] != 5} {
        error "lane $lane $bus: [llength $sinks] first-stage D pins found, 5 expected"
      }
      foreach sink $sinks {
        measure_bit $lane $bus $source_clock $sink_clock $sink
      }
    }
  }
  say done
}

proc measure_bit {lane bus source_clock sink_clock sink} {
  set sink_name [plain [get_full_name $sink]]
  if {![regexp {meta_q\[([0-9]+)\]} $sink_name -> bit]} {
    error "no bit index in $sink_name"
  }

  # Find the launching flop
  set starts [get_fanin -to $sink -flat -startpoints_only]
  if {[llength $starts] != 1} {
    error "$sink_name has [llength $starts] start points, one flop expected: [lmap pin $starts { get_full_name $pin }]"
  }
  set start [lindex $starts 0]
  set start_name [plain [get_full_name $start]]
  set side [expr {$bus eq "write" ? "wr" : "rd"}]
  set expected "^u_lane_fifo$lane\\.${side}_gray_q\\\[$bit\\\]"
  if {$bit == 4} {
    # The top bit of a Gray pointer equals the binary one, so synthesis may keep either flop
    set expected "^u_lane_fifo$lane\\.${side}_(gray|bin)_q\\\[4\\\]"
  }
  if {![regexp $expected $start_name]} {
    error "$sink_name is launched by $start_name, not by the lane $lane $bus pointer bit $bit"
  }

  # Take the clock arrivals at both flops
  # Ideal clocks take both at zero. The pin property would still follow the clock network,
  # while the timer's paths start at zero latency.
  set capture_pins [get_pins -of_objects [get_cells -of_objects $sink] -filter "is_clock==1"]
  if {[llength $capture_pins] != 1} {
    error "$sink_name has [llength $capture_pins] clock pins, one expected"
  }
  set launch_clock 0.0
  set capture_clock 0.0
  if {$::env(GRAY_CLOCKS) eq "propagated"} {
    set launch_clock [clock_arrival $start]
    set capture_clock [clock_arrival [lindex $capture_pins 0]]
  }

  # Time the path into each edge of D
  set delays {}
  foreach edge {-rise_to -fall_to} {
    set ends [find_timing_paths -from $start $edge $sink -path_delay max]
    if {[llength $ends] != 1} {
      error "no timed path from $start_name to $sink_name ($edge)"
    }
    set end [lindex $ends 0]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {[get_name $launch] ne $source_clock || [get_name $capture] ne $sink_clock} {
      error "$start_name to $sink_name runs from [get_name $launch] to [get_name $capture], not from $source_clock to $sink_clock"
    }
    foreach pin [[$end path] pins] {
      if {[dict exists $::unannotated [plain [get_full_name $pin]]]} {
        error "the net driven by [get_full_name $pin] on the path into $sink_name has no parasitics in the SPEF"
      }
    }
    set arrival [expr {[[$end path] arrival] * 1e9}]
    set delay [expr {$arrival - $launch_clock}]

    # Cross-check with the timer's own figure for a path bounded without clock latency
    if {[$end is_path_delay]} {
      set timer_delay [expr {[$end data_arrival_time] * 1e9}]
      if {abs($timer_delay - $delay) > 0.002} {
        error "$start_name to $sink_name: [format %.3f $delay] ns measured, [format %.3f $timer_delay] ns by the timer"
      }
    }
    lappend delays [format %.4f $delay]
  }
  say bit lane$lane $bus $bit $start_name $sink_name [format %.4f $launch_clock] [format %.4f $capture_clock] {*}$delays
}

# Return the late arrival of the rising clock edge at a flop's clock pin, in ns
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 100.0} {
    error "no clock arrival at [plain [get_full_name $pin]] ($arrival)"
  }
  return $arrival
}

if {[catch measure message]} {
  say error [string map {"\n" " "} $message]
  exit 1
}
exit 0
