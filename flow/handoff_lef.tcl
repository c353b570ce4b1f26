# Abstract view

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set lef $::env(HANDOFF_LEF)

# Write the abstract
# Every occupied layer is obstructed over the whole outline, so the top never routes through
# the block on met1 to met4.
write_abstract_lef -bloat_occupied_layers $lef.raw

# Give met5 back to the top
# The only met5 shapes of the block are the supply straps, which the abstract already carries
# as the VDD and VSS pins, so the full-outline met5 obstruction is dropped.
set file [open $lef.raw]
set lines [split [read $file] "\n"]
close $file
set kept {}
set section ""
set layer ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "OBS"} {
    set section obs
  } elseif {$first eq "END" && $section eq "obs"} {
    set section ""
    set layer ""
  }
  if {$section eq "obs" && $first eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$section eq "obs" && $layer eq "met5"} continue
  lappend kept $line
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
file delete $lef.raw

# Check the pins and obstructions
set signal_layers {met1 met2 met3 met4}
set pins {}
set obstructed {}
set section ""
set problems {}
foreach line $kept {
  set words [regexp -inline -all {\S+} $line]
  set first [lindex $words 0]
  switch -- $first {
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin use SIGNAL
      dict set pins $pin layers {}
    }
    OBS {
      set section obs
    }
    USE {
      if {$section eq "pin"} {
        dict set pins $pin use [string trimright [lindex $words 1] ";"]
      }
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict lappend pins $pin layers $layer
      } elseif {$section eq "obs"} {
        lappend obstructed $layer
      }
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
  }
}
dict for {pin record} $pins {
  set use [dict get $record use]
  set layers [lsort -unique [dict get $record layers]]
  if {![llength $layers]} {
    lappend problems "pin $pin has no shape"
  } elseif {$use in {POWER GROUND}} {
    if {$layers ne "met5"} {
      lappend problems "supply pin $pin is on $layers, not on met5 alone"
    }
  } else {
    foreach layer $layers {
      if {$layer ni $signal_layers} {
        lappend problems "signal pin $pin is on $layer"
      }
    }
  }
}
foreach layer $signal_layers {
  if {$layer ni $obstructed} {
    lappend problems "$layer is not obstructed"
  }
}
if {"met5" in $obstructed} {
  lappend problems "met5 is obstructed"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {![info exists size] || abs([lindex $size 0] - [lindex $outline 0]) > 0.001 || abs([lindex $size 1] - [lindex $outline 1]) > 0.001} {
  lappend problems "the abstract's size is not the die of [join $outline { by }] um"
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend problems "[dict size $pins] pins in the abstract, [llength [$block getBTerms]] in the block"
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "handoff: the abstract of $lef fails [llength $problems] checks"
}
set supplies [dict filter $pins script {name record} {expr {[dict get $record use] in {POWER GROUND}}}]
set used {}
dict for {name record} $pins {
  if {![dict exists $supplies $name]} {
    lappend used {*}[dict get $record layers]
  }
}
puts "handoff: abstract [join $outline { by }] um, [expr {[dict size $pins] - [dict size $supplies]}] signal pins on\
  [join [lsort -unique $used] {, }], [dict size $supplies] supply pins on met5,\
  obstructions on [join [lsort -unique $obstructed] {, }]"
