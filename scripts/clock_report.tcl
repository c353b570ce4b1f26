# Clock insertion delay and skew at one corner

# Print a line for clock_report.py, which fails on any line that it cannot read
proc say {args} {
  puts "clock: [join $args]"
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
      dict set drivers [string map {"\\" ""} $line] 1
    }
  }
  return $drivers
}

proc measure {} {
  set ::unannotated [dict create]
  set_thread_count $::env(CLOCK_THREADS)

  # Read the design and its views
  set design $::env(CLOCK_DB)
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef $::env(CLOCK_LEFS) {
      read_lef $lef
    }
    read_def $design
  }
  read_liberty $::env(CLOCK_LIBERTY)
  foreach lib $::env(CLOCK_SRAM_LIBERTY) {
    read_liberty $lib
  }
  read_sdc $::env(CLOCK_SDC)

  # Propagate every clock through its network
  # This comes before the wire estimate, which passes over the nets of ideal clocks.
  set_propagated_clock [all_clocks]

  # Load or estimate the parasitics
  if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set ::unannotated [unannotated_drivers]
    say note parasitics from $::env(CLOCK_SPEF)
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
    source $::env(CLOCK_RC_SETUP)
    estimate_parasitics -placement
    say note parasitics estimated from placement
  }

  set sinks_file [open $::env(CLOCK_SINKS) w]
  foreach name $::env(CLOCK_NAMES) {
    measure_clock $name $sinks_file
  }
  close $sinks_file
  say done
}

proc measure_clock {name sinks_file} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    error "clock $name is not defined by the constraints"
  }

  # Walk the network from the clock port, through clock gates, to every sink
  # Each gate's output is walked again in case the fanout search stops at the gate.
  set frontier [get_property $clock sources]
  set sinks {}
  set seen [dict create]
  set gates 0
  set macros 0
  set net_loads [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach pin [concat $frontier [get_fanout -from $frontier -flat]] {
      if {[dict exists $::unannotated [string map {"\\" ""} [get_full_name $pin]]]} {
        error "clock net driven by [get_full_name $pin] has no parasitics in the SPEF"
      }
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      if {[dict exists $seen [get_full_name $pin]]} {
        continue
      }
      dict set seen [get_full_name $pin] 1
      dict incr net_loads [get_full_name [get_nets -of_objects $pin]]
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]

      # Pass through the clock gates
      # A gate's clock pin is no register of the tree: it sits ahead of its own subtree by
      # design, so it is walked through and left out of the insertion and skew.
      if {[regexp {dlclkp} $ref]} {
        incr gates
        lappend next [get_pins -of_objects $cell -filter "direction==output"]
        continue
      }
      lappend sinks $pin
      if {[regexp {^sky130_sram} $ref]} {
        incr macros
      }
    }
    set frontier $next
  }
  if {![llength $sinks]} {
    error "clock $name reaches no sink"
  }

  # Collect the latency of every sink at its rising edge
  set low 1e30
  set high -1e30
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $name} {
      error "[get_full_name $pin] is reached by [lmap other $clocks { get_name $other }], not by $name alone"
    }
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} {
      error "[get_full_name $pin] has no arrival from $name"
    }
    puts $sinks_file [format "%s %.4f %s" $name $latency [get_full_name $pin]]
    if {$latency < $low} {
      set low $latency
      set low_pin [get_full_name $pin]
    }
    if {$latency > $high} {
      set high $latency
      set high_pin [get_full_name $pin]
    }
  }

  # Find the widest clock net
  set widest_net ""
  set widest 0
  dict for {net loads} $net_loads {
    if {$loads > $widest} {
      set widest $loads
      set widest_net $net
    }
  }

  set flops [expr {[llength $sinks] - $macros}]
  say sinks $name [llength $sinks] $flops $gates $macros
  say latency $name [format %.4f $low] [format %.4f $high] $low_pin $high_pin
  say widest $name $widest $widest_net
}

if {[catch measure message]} {
  say error [string map {"\n" " "} $message]
  exit 1
}
exit 0
