# Port timing, flat or from the model

set side $::env(CHECK_SIDE)
set ports_file $::env(CHECK_PORTS)
set result_file $::env(CHECK_RESULT)

# Read the design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  source $::env(CHECK_CLOCKS)
  set_load $::env(CHECK_LOAD) [all_outputs]
}
puts "check: $side design read"

# Time every port at the clock pin
# Uncertainty is left out on both sides because the model carries none, and the delays are
# set against the clock as it enters the block, which is how the model states its arcs.
set_clock_uncertainty 0 [all_clocks]
set file [open $ports_file]
set entries [split [string trim [read $file]] "\n"]
close $file
foreach entry $entries {
  lassign $entry direction port clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# Write the clocks
set out [open $result_file w]
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts $out [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] "\t"]
}

# Find the SRAM pins, which mark the paths that rest on typical-only views
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell] {
    dict set macro_pins $pin [get_full_name $cell]
  }
}
puts "check: $side design has [dict size $macro_pins] SRAM pins"

# Time each port with and without the derates
# The model carries no derate, so it is compared with the flat block without derates, and the
# difference that the derates make is written for the integration notes.
proc write_slacks {out pass entries} {
  foreach entry $entries {
    lassign $entry direction port clock
    set pin [get_ports $port]
    set ends [expr {$direction eq "input" ? [list -from $pin -to [get_clocks $clock]] : [list -from [get_clocks $clock] -to $pin]}]
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$ends]
      if {![llength $paths]} {
        puts $out [join [list path $pass $direction $port $clock $check none] "\t"]
        continue
      }
      set path [lindex $paths 0]
      set kind [expr {[$path is_path_delay] ? "bound" : "timed"}]
      set macros {}
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[dict exists $::macro_pins $point_pin]} {
          lappend macros [dict get $::macro_pins $point_pin]
        }
      }
      set macros [expr {[llength $macros] ? [join [lsort -unique $macros] ,] : "-"}]
      puts $out [join [list path $pass $direction $port $clock $check $kind [get_property $path slack] $macros] "\t"]
    }
  }
}

if {$side eq "flat"} {
  write_slacks $out derated $entries
  puts "check: flat slack with derates written"
  unset_timing_derate
  write_slacks $out underated $entries
} else {
  write_slacks $out model $entries
}
close $out
puts "check: $side slack of [llength $entries] ports written"
