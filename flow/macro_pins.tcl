# SRAM pin cells

set macro_pin_held {}

# Find the cells behind a read data net
# The capture flop loads on the registered strobe, so synthesis puts a mux (a mux2 cell, or a
# nand2 and an o21ai) between the pin and the flop's D. A path counts only where it ends at a
# flop's D within two cells, and the list runs from the pin's own load to the flop.
proc macro_capture_paths {net depth} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend paths [list $inst]
      }
      continue
    }
    if {$depth == 0} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach path [macro_capture_paths [$output getNet] [expr {$depth - 1}]] {
        lappend paths [linsert $path 0 $inst]
      }
    }
  }
  return $paths
}

# Count the macros on a net
proc macro_count {net} {
  set macros {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [$iterm getInst]
    }
  }
  return [llength [lsort -unique $macros]]
}

# Mark row sites as taken
proc macro_pin_take {y left right} {
  global macro_pin_taken
  dict lappend macro_pin_taken $y [list $left $right]
  dict set macro_pin_taken $y [lsort -integer -index 0 [dict get $macro_pin_taken $y]]
}

# Find the nearest free sites of a row for a cell
# Returns the distance from the pin to the cell's centre and the cell's x, or nothing when
# the row has no gap wide enough.
proc macro_pin_fit {row width pin_x pin_y} {
  global macro_pin_taken
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set dy [expr {abs($y + [[$row getSite] getHeight] / 2 - $pin_y)}]
  set wanted [expr {$pin_x - $width / 2}]
  set taken {}
  if {[dict exists $macro_pin_taken $y]} {
    set taken [dict get $macro_pin_taken $y]
  }
  set best {}
  set start $origin
  foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    set end [expr {min($left, [$box xMax])}]
    if {$end - $start >= $width} {
      set x [expr {min(max($wanted, $start), $end - $width)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $start} {
        incr x $site
      }
      if {$x + $width <= $end} {
        set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x]
        }
      }
    }
    set start [expr {max($start, $right)}]
    if {$start >= [$box xMax]} break
  }
  return $best
}

# Place one cell on the nearest free sites
proc macro_pin_place {inst pin_x pin_y limit} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set dx [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
    if {$best ne "" && $dx + $dy >= [lindex $best 0]} continue
    set fit [macro_pin_fit $row $width $pin_x $pin_y]
    if {$fit ne "" && ($best eq "" || [lindex $fit 0] < [lindex $best 0])} {
      set best [list {*}$fit $row]
    }
  }
  if {$best eq ""} {
    return -1
  }
  lassign $best distance x row
  if {$distance <= $limit} {
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    macro_pin_take $y $x [expr {$x + $width}]
    lappend ::macro_pin_held $inst
  }
  return $distance
}

# Place the cells at every SRAM pin
# Each flop that captures read data, with its enable mux, and each cell that drives an
# address, mask, data or select pin of one macro alone, goes to the free row sites nearest
# its pin. The cells are held FIRM through global placement, since the placer moves every
# PLACED cell. Drivers shared by several macros and tie cells are left to the placer: a
# shared net is as long wherever its driver sits, and a constant has no slew to keep.
# A cell whose nearest free site lies beyond the limit is left to the placer too, and the
# report lists it with that distance.
proc place_macro_pin_cells {{limit 40.0} {report_file ""}} {
  global macro_pin_taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit_dbu [expr {round($limit * $dbu)}]

  # Take the sites of fixed cells and fence regions
  set macro_pin_taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    macro_pin_take [$box yMin] [$box xMin] [$box xMax]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
          macro_pin_take [$row_box yMin] [$box xMin] [$box xMax]
        }
      }
    }
  }

  # Gather the cells of each macro, pin by pin
  set lines {}
  set placed_total 0
  set left_total 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set groups [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      regsub {\[[0-9]+\]$} $pin {} group
      set cells {}
      if {[string match dout* $group]} {
        set paths [macro_capture_paths $net 2]
        if {[llength [$net getITerms]] > 1 && ![llength $paths]} {
          error "macro_pins: [$macro getName]/$pin reaches no capture flop"
        }
        foreach path $paths {
          lappend cells {*}$path
        }
      } elseif {[regexp {^(addr|din|wmask|csb|web)[01]$} $group]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [macro_count $net] > 1} {
          dict lappend groups $group [list $iterm shared]
          continue
        }
        set cells [list [$driver getInst]]
        if {[string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
          dict lappend groups $group [list $iterm tie]
          continue
        }
      } else {
        continue
      }
      set seen {}
      foreach cell $cells {
        if {$cell in $seen} continue
        lappend seen $cell
        dict lappend groups $group [list $iterm $cell]
      }
    }

    # Place them from the pin's own load outward
    dict for {group members} $groups {
      set placed 0
      set left 0
      set skipped 0
      set distances {}
      set nearest_left {}
      set sides {}
      foreach member $members {
        lassign $member iterm cell
        if {$cell in {shared tie}} {
          incr skipped
          continue
        }
        if {[$cell getPlacementStatus] ne "NONE"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [macro_pin_place $cell $pin_x $pin_y $limit_dbu]
        if {$distance >= 0 && $distance <= $limit_dbu} {
          incr placed
          lappend distances [expr {$distance / double($dbu)}]
          set box [$cell getBBox]
          if {[$box yMin] >= [$macro_box yMax]} {
            dict incr sides north
          } elseif {[$box yMax] <= [$macro_box yMin]} {
            dict incr sides south
          } elseif {[$box xMin] >= [$macro_box xMax]} {
            dict incr sides east
          } else {
            dict incr sides west
          }
        } else {
          incr left
          if {$distance >= 0} {
            lappend nearest_left [expr {$distance / double($dbu)}]
          }
        }
      }
      incr placed_total $placed
      incr left_total $left
      set mean 0
      set most 0
      set beyond 0
      if {[llength $distances]} {
        set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
        set most [tcl::mathfunc::max {*}$distances]
      }
      if {[llength $nearest_left]} {
        set beyond [tcl::mathfunc::min {*}$nearest_left]
      }
      lappend lines [format "%-22s %-6s %6d %6d %6d %8.1f %8.1f %9.1f  %s" \
        [lindex [split [$macro getName] .] 0] $group $placed $left $skipped $mean $most $beyond $sides]
    }
  }

  set header [format "%-22s %-6s %6s %6s %6s %8s %8s %9s  %s" macro group placed left skipped mean max nearest sides]
  if {$report_file ne ""} {
    set file [open $report_file w]
    puts $file $header
    puts $file [join $lines "\n"]
    close $file
  }
  puts "macro_pins: $header"
  foreach line $lines {
    puts "macro_pins: $line"
  }
  puts "macro_pins: $placed_total cells held beside their SRAM pins, $left_total without a free site within $limit um"
  return $placed_total
}

# Release the held cells for detailed placement
proc release_macro_pin_cells {} {
  foreach inst $::macro_pin_held {
    $inst setPlacementStatus PLACED
  }
  puts "macro_pins: [llength $::macro_pin_held] cells released for legalization"
}
