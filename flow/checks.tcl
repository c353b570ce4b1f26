# Checks shared by the placement stages

# Read an SDC and fail on any object query that matches nothing
proc read_sdc_checked {file} {
  set queries {get_ports get_pins get_cells get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY ::checked_$query NAME $query] {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [QUERY -quiet {*}$options $pattern]]} {
          error "NAME $pattern matches nothing"
        }
      }
      return [QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
  }
  if {$failed} {
    error "constraints: $file: $message"
  }
}

# Fail on an unconstrained endpoint, an unclocked register or an uncut loop
# Scan inputs of flops are left open until the chains are stitched, so an open SCD pin is
# counted and reported but not failed.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_pins [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]/SCD 1
    }
  }
  set problems {}
  set open_scan_inputs 0
  foreach line $lines {
    set name [string trim $line]
    if {[dict exists $open_pins $name]} {
      incr open_scan_inputs
      continue
    }
    if {$name ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name]} {
      lappend problems $name
    }
  }
  puts "constraints: $open_scan_inputs open scan inputs are left for chain stitching"
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "constraints: check_setup found problems (see $report)"
  }
  puts "constraints: every other endpoint is constrained and every register clocked"
}

# Connect new cells to the supplies and fail on a supply pin left open
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  puts "supplies: every supply pin is connected"
}

# Fail on a macro that is not fixed, lies outside the core or overlaps another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
    puts "macros: $name [$inst getOrient] at [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {$value / double($dbu)}] }]"
  }
  if {[llength $placed] != 6} {
    error "macros: [llength $placed] macros found, 6 expected"
  }
}
