# Core clock balance on routed parasitics

# Return the register and macro clock pins below a cell, through the clock gates
proc clock_branch_sinks {cell} {
  set sinks {}
  set frontier [get_pins -of_objects $cell -filter "direction==output"]
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -flat] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      set sink_cell [get_cells -of_objects $pin]
      if {[regexp {dlclkp} [get_property $sink_cell ref_name]]} {
        lappend next [get_pins -of_objects $sink_cell -filter "direction==output"]
        continue
      }
      lappend sinks $pin
    }
    set frontier $next
  }
  return $sinks
}

# Move branch delay cells toward the median arrival
# The tree stage balances its branches with placement estimates, which do not see how
# far the router takes a trunk or tap net. Each branch ends at one delay cell, so that
# cell moves one step along the ladder per round while the mean arrival of its sinks lies
# more than 0.12 ns from the median of all sinks, and never back, so that no cell swings.
# The tree stage holds its cells, so the hold is lifted for each swap.
proc balance_clock_branches {rounds} {
  set ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
  set cells {}
  foreach cell [get_cells clk_core_delay_*] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set drives_delay 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      if {[string match clk_core_delay_* [get_full_name [get_cells -of_objects $load]]]} {
        set drives_delay 1
      }
    }
    if {$drives_delay} continue
    lappend cells $cell
    set sinks([get_full_name $cell]) [clock_branch_sinks $cell]
    set direction([get_full_name $cell]) 0
  }
  set swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach cell $cells {
      set name [get_full_name $cell]
      set sum 0.0
      foreach pin $sinks($name) {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set sum [expr {$sum + $arrival}]
      }
      set mean($name) [expr {[llength $sinks($name)] ? $sum / [llength $sinks($name)] : ""}]
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "clock balance: round %d, %d sinks below %d delay cells from %.3f to %.3f ns, median %.3f ns" \
      $round [llength $arrivals] [llength $cells] [lindex $arrivals 0] [lindex $arrivals end] $median]
    set moved 0
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$mean($name) eq ""} continue
      set step [lsearch -exact $ladder [get_property $cell ref_name]]
      if {$step < 0} continue
      set offset [expr {$mean($name) - $median}]
      if {$offset > 0.12 && $step > 0 && $direction($name) <= 0} {
        set direction($name) -1
      } elseif {$offset < -0.12 && $step < [llength $ladder] - 1 && $direction($name) >= 0} {
        set direction($name) 1
      } else {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      $inst setDoNotTouch 0
      replace_cell $cell [lindex $ladder [expr {$step + $direction($name)}]]
      $inst setDoNotTouch 1
      dict set swapped $name 1
      incr moved
    }
    puts "clock balance: round $round, $moved delay cells moved one step"
    if {!$moved} break
  }
  return [dict keys $swapped]
}
