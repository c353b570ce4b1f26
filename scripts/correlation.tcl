# Setup timing correlation

package require json

set stage $::env(CORRELATION_STAGE)
set dir $::env(FLOW_DIR)
set endpoint_count 20
set endpoint_file $dir/endpoints.txt
puts "correlation: stage $stage in $dir"

# Write the path rows of one parasitic view
# Every endpoint gets the worst path that ends on it, read from the JSON form of report_checks.
# A wire delay is the step from a driver pin to the load pin of the same net, and a cell delay
# the step from an input pin to the output pin of the same cell.
# With a startpoint for every endpoint, the path between the two is reported instead.
proc record_paths {label endpoints {startpoints {}}} {
  set paths [open $::dir/paths_$label.tsv w]
  set nets [open $::dir/nets_$label.tsv w]
  puts $paths [join {label endpoint startpoint slack launch capture skew crpr data cell wire} "\t"]
  puts $nets [join {label endpoint net wire_delay wire_cap} "\t"]
  set scene [sta::cmd_scene]
  set worst {}
  foreach endpoint $endpoints {
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL"} {
      error "correlation: endpoint $endpoint not found in $label"
    }
    set from {}
    if {[dict exists $startpoints $endpoint]} {
      set from [list -from [sta::find_pin [dict get $startpoints $endpoint]]]
      if {[lindex $from 1] eq "NULL"} {
        error "correlation: startpoint [dict get $startpoints $endpoint] not found in $label"
      }
    }
    sta::redirect_string_begin
    report_checks -path_delay max {*}$from -to $pin -format json -digits 6
    set text [sta::redirect_string_end]
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
      error "correlation: no path to $endpoint in $label"
    }
    foreach line [split [string range $text 0 [expr {$start - 1}]] "\n"] {
      if {$line ne "" && ![string match {\[WARNING STA-1010\]*} $line]} {
        error "correlation: unexpected line before the report of $endpoint: $line"
      }
    }
    # Keep the worst path where the endpoint is in more than one path group
    set checks [dict get [json::json2dict [string range $text $start end]] checks]
    if {![llength $checks]} {
      error "correlation: no path to $endpoint in $label"
    }
    set check [lindex [lsort -real -index end [lmap check $checks {list $check [dict get $check slack]}]] 0 0]
    set startpoint [dict get $check startpoint]
    set nodes [dict get $check source_path]

    # Find the launch clock pin
    set first 0
    set launch NA
    foreach node $nodes {
      set name [dict get $node pin]
      if {$name eq $startpoint || [string first "$startpoint/" $name] == 0} {
        if {![dict exists $node capacitance]} {
          set launch [dict get $node arrival]
        }
        break
      }
      incr first
    }
    if {$first == [llength $nodes]} {
      error "correlation: startpoint $startpoint not found on the path to $endpoint"
    }
    # Read the launch clock's arrival from the text report where the path starts at a register
    # The JSON path of a register starts at its output pin and leaves out the clock.
    set clock_to_output 0.0
    if {[llength [split $startpoint /]] > 1 && $launch eq "NA"} {
      sta::redirect_string_begin
      report_checks -path_delay max {*}$from -to $pin -path_group [dict get $check path_group] -format full -digits 6
      set text [sta::redirect_string_end]
      if {![regexp -line {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)$} $text -> launch]} {
        error "correlation: no launch clock delay on the path to $endpoint in $label"
      }
      set launch [expr {$launch * 1e-9}]
      set clock_to_output [expr {[dict get [lindex $nodes $first] arrival] - $launch}]
    }
    set capture NA
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
      set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    }
    set skew NA
    if {$launch ne "NA" && $capture ne "NA"} {
      set skew [expr {$launch - $capture}]
    }

    # Split the data path into cell and wire delays
    set cell $clock_to_output
    set wire 0.0
    set previous [lindex $nodes $first]
    foreach node [lrange $nodes [expr {$first + 1}] end] {
      set step [expr {[dict get $node arrival] - [dict get $previous arrival]}]
      if {[dict exists $node capacitance]} {
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
        # Take the driver's net where the load is a port
        set name [dict get [expr {[dict exists $node net] ? $node : $previous}] net]
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
          error "correlation: net $name not found"
        }
        puts $nets [join [list $label $endpoint $name $step [$net wire_capacitance $scene max]] "\t"]
      }
      set previous $node
    }
    set data [expr {[dict get $check data_arrival_time] - ($launch eq "NA" ? [dict get [lindex $nodes 0] arrival] : $launch)}]
    set slack [dict get $check slack]
    puts $paths [join [list $label $endpoint $startpoint $slack $launch $capture $skew [dict get $check crpr] $data $cell $wire] "\t"]
    lappend worst $slack
  }
  close $paths
  close $nets
  puts [format "correlation: %-24s worst %.3f ns, WNS %.3f ns" $label \
    [expr {[tcl::mathfunc::min {*}$worst] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

# Write the per-layer lengths of the nets on the recorded paths
# The router's report names nets as the database does, so both sides are compared without
# escapes, and a net without a row fails.
proc record_lengths {label tool} {
  set file [open $::dir/nets_$label.tsv]
  gets $file
  set names {}
  while {[gets $file line] >= 0} {
    dict set names [string map {\\ {}} [lindex [split $line "\t"] 2]] [lindex [split $line "\t"] 2]
  }
  close $file
  set report $::dir/lengths_$label.csv
  report_wire_length -net [dict values $names] -$tool -verbose -file $report
  set file [open $report]
  set header [gets $file]
  set found {}
  while {[gets $file line] >= 0} {
    dict set found [string map {\\ {}} [lindex $line 1]] 1
  }
  close $file
  foreach name [dict keys $names] {
    if {![dict exists $found $name]} {
      error "correlation: no $tool length for net $name"
    }
  }
  puts "correlation: $tool lengths of [dict size $names] path nets in $report"
}

# Write the Steiner length of the nets on the recorded paths
# A placement estimate gives each net its Steiner length times the layer capacitance, so the
# length is read back from the wire capacitance.
proc record_steiner {label} {
  set file [open $::dir/nets_$label.tsv]
  gets $file
  set rows [split [string trim [read $file]] "\n"]
  close $file
  set file [open $::dir/steiner_$label.tsv w]
  puts $file [join {endpoint net steiner} "\t"]
  foreach row $rows {
    lassign [split $row "\t"] -> endpoint name
    set cap [[sta::find_net $name] wire_capacitance $::scene max]
    puts $file [join [list $endpoint $name [expr {$cap * 1e12 / $::signal_cap}]] "\t"]
  }
  close $file
}

# Write the layer totals of the whole design
proc record_layers {label tool} {
  utl::teeStringBegin
  report_wire_length -$tool -summary
  set log [utl::teeStringEnd]
  set file [open $::dir/layers_$label.txt w]
  set count 0
  foreach {-> layer length} [regexp -all -inline -line {^(li1|met[1-5])\s+([0-9.]+)um\s+[0-9]+%$} $log] {
    puts $file "$layer $length"
    incr count
  }
  close $file
  if {!$count} {
    error "correlation: no layer table in the $tool summary"
  }
}

# Add a length to a running sum in a dictionary
proc add_length {name key value} {
  upvar $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# Wait for the endpoints of the extracted view
proc read_endpoints {} {
  set waited 0
  while {![file exists $::endpoint_file]} {
    if {$waited >= 3600} {
      error "correlation: $::endpoint_file not written within an hour"
    }
    if {$waited % 300 == 0} {
      puts "correlation: waiting for $::endpoint_file"
    }
    after 10000
    incr waited 10
  }
  set file [open $::endpoint_file]
  set endpoints [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $endpoints] != $::endpoint_count} {
    error "correlation: [llength $endpoints] endpoints in $::endpoint_file"
  }
  return $endpoints
}

# Read the layer parasitics of the estimates
set file [open flow/parasitics.tcl]
set text [read $file]
close $file
set layer_rc {}
foreach {-> layer capacitance resistance} [regexp -all -inline -line \
  {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)$} $text] {
  dict set layer_rc $layer [list $capacitance $resistance]
}
if {![regexp -line {^set_wire_rc -signal -layer (\S+)$} $text -> signal_layer] ||
    ![regexp -line {^set_wire_rc -clock -layer (\S+)$} $text -> clock_layer]} {
  error "correlation: flow/parasitics.tcl sets no signal or clock layer"
}
set signal_cap [lindex [dict get $layer_rc $signal_layer] 0]
set clock_cap [lindex [dict get $layer_rc $clock_layer] 0]

# Load the design with the flow's views and constraints
if {$stage ne "compare"} {
  read_db $dir/[expr {$stage eq "extracted" ? "final.odb" : "cts.odb"}]
  source flow/libraries.tcl
  source flow/parasitics.tcl
  source flow/checks.tcl
  set ::clock_tree_built 1
  read_sdc_checked constraints/func.sdc
  set_propagated_clock [all_clocks]
  set scene [sta::cmd_scene]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [string map {\\ {}} [$net getName]] [$net getName]
  }
  puts "correlation: [dict size $clock_nets] clock nets"
}

# Sum the Steiner length of every signal and clock net
proc steiner_totals {} {
  set signal 0.0
  set clock 0.0
  foreach net [get_nets *] {
    set cap [expr {[$net wire_capacitance $::scene max] * 1e12}]
    if {[dict exists $::clock_nets [string map {\\ {}} [get_full_name $net]]]} {
      set clock [expr {$clock + $cap / $::clock_cap}]
    } else {
      set signal [expr {$signal + $cap / $::signal_cap}]
    }
  }
  return [list $signal $clock]
}

# Apply the candidate estimates in turn
proc record_candidates {suffix endpoints {startpoints {}}} {
  set file [open $::dir/candidates.tcl]
  set candidates [read $file]
  close $file
  foreach {name commands} $candidates {
    eval $commands
    estimate_parasitics -placement
    record_paths ${name}$suffix $endpoints $startpoints
  }
  source flow/parasitics.tcl
}

switch $stage {
  extracted {
    # Read sign-off's slow-corner extraction
    set spef $::env(CORRELATION_SPEF)
    set start [clock seconds]
    read_spef $spef
    puts "correlation: read $spef in [expr {[clock seconds] - $start}] s"

    # Take the worst endpoints over all path groups
    # find_timing_paths gives that many paths for every group, so they are sorted here.
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
      -endpoint_path_count 1] {
      lappend ends [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
    set ends [lmap end [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {lindex $end 0}]
    record_paths extracted $ends
    record_lengths extracted detailed_route
    record_layers extracted detailed_route

    # Measure the wire of every net, routed and extracted
    set file [open $dir/clock_nets.txt w]
    puts $file [join [dict values $clock_nets] "\n"]
    close $file
    report_wire_length -net [dict values $clock_nets] -detailed_route -verbose -file $dir/lengths_clock.csv
    set spef_signal 0.0
    set spef_clock 0.0
    foreach net [get_nets *] {
      set cap [expr {[$net wire_capacitance $scene max] * 1e12}]
      if {[dict exists $clock_nets [string map {\\ {}} [get_full_name $net]]]} {
        set spef_clock [expr {$spef_clock + $cap}]
      } else {
        set spef_signal [expr {$spef_signal + $cap}]
      }
    }

    # Estimate the same paths from placement
    # The launch clock pin of each register startpoint is taken as the startpoint, so that
    # every estimate below times exactly the extracted path.
    set starts {}
    set file [open $dir/paths_extracted.tsv]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line "\t"] -> endpoint startpoint
      if {[string match */Q $startpoint]} {
        dict set starts $endpoint [string range $startpoint 0 end-2]/CLK
      }
    }
    close $file
    estimate_parasitics -placement
    record_paths placement_routed_netlist $ends $starts
    record_steiner extracted
    lassign [steiner_totals] steiner_signal steiner_clock

    # Derive the candidate estimates
    # The clock nets' routed lengths are taken from the design's totals to leave the signal
    # nets' layer mix.
    set routed_all {}
    foreach line [split [string trim [read [set file [open $dir/layers_extracted.txt]]]] "\n"] {
      dict set routed_all {*}$line
    }
    close $file
    set routed_clock {}
    set file [open $dir/lengths_clock.csv]
    set header [gets $file]
    set columns [lrange $header 5 end]
    set clock_rows 0
    while {[gets $file line] >= 0} {
      foreach column $columns length [lrange $line 5 end] {
        add_length routed_clock [string map {_wl {}} $column] $length
      }
      incr clock_rows
    }
    close $file
    if {$clock_rows != [dict size $clock_nets]} {
      error "correlation: $clock_rows routed clock nets for [dict size $clock_nets] clock nets"
    }
    set summary [open $dir/layer_mix.txt w]
    set candidates {}
    foreach kind {signal clock} {
      set length 0.0
      set resistance 0.0
      set capacitance 0.0
      foreach layer [dict keys $layer_rc] {
        if {![dict exists $routed_all $layer]} continue
        set clock_length [expr {[dict exists $routed_clock $layer] ? [dict get $routed_clock $layer] : 0.0}]
        set layer_length [expr {$kind eq "clock" ? $clock_length : [dict get $routed_all $layer] - $clock_length}]
        lassign [dict get $layer_rc $layer] layer_cap layer_res
        set length [expr {$length + $layer_length}]
        set resistance [expr {$resistance + $layer_length * $layer_res}]
        set capacitance [expr {$capacitance + $layer_length * $layer_cap}]
        dict set mix $kind $layer $layer_length
      }
      set resistance [expr {$resistance / $length}]
      set capacitance [expr {$capacitance / $length}]
      set steiner [set steiner_$kind]
      set factor [expr {$length / $steiner}]
      set extracted_cap [expr {[set spef_$kind] / $length}]
      puts $summary [format "%s routed %.0f um, Steiner %.0f um, ratio %.3f" $kind $length $steiner $factor]
      foreach layer [dict keys [dict get $mix $kind]] {
        puts $summary [format "%s %s %.0f um %.1f%%" $kind $layer [dict get $mix $kind $layer] \
          [expr {100.0 * [dict get $mix $kind $layer] / $length}]]
      }
      puts $summary [format "%s mix r %.4e c %.4e, extracted c %.4e per um" $kind $resistance $capacitance $extracted_cap]
      dict set values $kind [list $resistance $capacitance $factor $extracted_cap]
    }
    close $summary
    puts [read [set file [open $dir/layer_mix.txt]]]
    close $file

    # Write the candidates as set_wire_rc commands
    set file [open $dir/candidates.tcl w]
    foreach {name use_factor use_extracted} {mix 0 0 mix_length 1 0 mix_length_extracted 1 1} {
      set commands {}
      foreach kind {signal clock} {
        lassign [dict get $values $kind] resistance capacitance factor extracted_cap
        set scale [expr {$use_factor ? $factor : 1.0}]
        set cap [expr {$use_extracted ? $extracted_cap : $capacitance}]
        append commands [format "set_wire_rc -%s -resistance %.4e -capacitance %.4e\n" $kind \
          [expr {$resistance * $scale}] [expr {$cap * $scale}]]
      }
      puts $file [list $name $commands]
    }
    close $file
    record_candidates _routed_netlist $ends $starts

    # Publish the endpoints last, so that the other stages find the candidates too
    set file [open $endpoint_file.new w]
    puts $file [join $ends "\n"]
    close $file
    file rename -force $endpoint_file.new $endpoint_file
  }

  placement {
    # Estimate the placed design before global routing and its repair
    set ends [read_endpoints]
    estimate_parasitics -placement
    record_paths placement $ends
    record_candidates "" $ends
  }

  global_routing {
    # Route as the flow's global routing stage does before its repair
    source flow/global_route_common.tcl
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    set start [clock seconds]
    pin_access
    global_route_overflow -congestion_iterations 20 -allow_congestion
    puts "correlation: routed in [expr {[clock seconds] - $start}] s"
    record_layers global_routing global_route

    set ends [read_endpoints]
    estimate_parasitics -global_routing
    record_paths global_routing $ends
    record_lengths global_routing global_route

    # Compare with placement estimates of the same netlist
    estimate_parasitics -placement
    record_paths placement $ends
    record_steiner global_routing
    lassign [steiner_totals] steiner_signal steiner_clock
    set file [open $dir/steiner_placement.txt w]
    puts $file "signal $steiner_signal"
    puts $file "clock $steiner_clock"
    close $file
    record_candidates "" $ends
  }

  compare {
    # Read every table of the other stages
    proc read_table {name} {
      set file [open $::dir/$name]
      set header [split [gets $file] "\t"]
      set rows {}
      while {[gets $file line] >= 0} {
        set row {}
        foreach key $header value [split $line "\t"] {
          dict set row $key $value
        }
        lappend rows $row
      }
      close $file
      if {![llength $rows]} {
        error "correlation: $name has no rows"
      }
      return $rows
    }
    proc read_lengths {name} {
      set file [open $::dir/$name]
      set columns [lrange [gets $file] 5 end]
      set lengths {}
      while {[gets $file line] >= 0} {
        set layers {}
        foreach column $columns length [lrange $line 5 end] {
          dict set layers [string map {_wl {}} $column] $length
        }
        dict set lengths [string map {\\ {}} [lindex $line 1]] [list [lindex $line 2] $layers]
      }
      close $file
      return $lengths
    }
    proc nanoseconds {value} {
      if {$value eq "NA"} {
        return NA
      }
      return [format %.2f [expr {$value * 1e9}]]
    }

    set endpoints [read_endpoints]
    set labels {placement global_routing extracted placement_routed_netlist}
    set candidates {}
    foreach {name commands} [read [set file [open $dir/candidates.tcl]]] {
      lappend candidates $name
    }
    close $file
    set nets {}
    set steiner {}
    foreach label [concat $labels $candidates [lmap name $candidates {set name ${name}_routed_netlist}]] {
      foreach row [read_table paths_$label.tsv] {
        dict set paths $label [dict get $row endpoint] $row
      }
      foreach row [read_table nets_$label.tsv] {
        set endpoint [dict get $row endpoint]
        set earlier [expr {[dict exists $nets $label $endpoint] ? [dict get $nets $label $endpoint] : {}}]
        dict set nets $label $endpoint [linsert $earlier end $row]
      }
    }
    set routed [read_lengths lengths_extracted.csv]
    set guided [read_lengths lengths_global_routing.csv]
    set report [open $dir/correlation.rpt w]

    # Sum the wire of one path's nets
    # The Steiner lengths are those of the same nets under the placement estimate.
    proc path_lengths {label endpoint lengths} {
      set steiner 0.0
      set length 0.0
      set layers {}
      foreach row [dict get $::nets $label $endpoint] steiner_row [dict get $::steiner $label $endpoint] {
        if {[dict get $row net] ne [dict get $steiner_row net]} {
          error "correlation: the Steiner table of $label differs on the path to $endpoint"
        }
        set name [string map {\\ {}} [dict get $row net]]
        if {![dict exists $lengths $name]} {
          error "correlation: no routed length for net $name of $label"
        }
        lassign [dict get $lengths $name] total by_layer
        set steiner [expr {$steiner + [dict get $steiner_row steiner]}]
        set length [expr {$length + $total}]
        dict for {layer value} $by_layer {
          add_length layers $layer $value
        }
      }
      return [list $length $steiner $layers]
    }
    foreach label {extracted global_routing} {
      foreach row [read_table steiner_$label.tsv] {
        set endpoint [dict get $row endpoint]
        set earlier [expr {[dict exists $steiner $label $endpoint] ? [dict get $steiner $label $endpoint] : {}}]
        dict set steiner $label $endpoint [linsert $earlier end $row]
      }
    }

    puts $report "Worst $endpoint_count setup endpoints of the extracted view, slow corner, mode func"
    puts $report "P: placement estimate of cts.odb, G: global-route estimate of cts.odb before repair,"
    puts $report "E: final.odb with the sign-off SPEF. Skew is launch minus capture clock arrival."
    puts $report "Length ratios compare the data-path nets of each view with their own Steiner length.\n"
    set format "%-3s %-46s %7s %7s %7s  %5s %5s %5s  %6s %6s  %6s %6s %6s"
    puts $report [format $format # endpoint "P" "G" "E" "wP%" "wG%" "wE%" "E/Stn" "G/Stn" "skewP" "skewG" "skewE"]
    set index 0
    set layer_totals {}
    set guide_totals {}
    foreach endpoint $endpoints {
      incr index
      set line [list $index [string range $endpoint end-45 end]]
      foreach label {placement global_routing extracted} {
        lappend line [nanoseconds [dict get $paths $label $endpoint slack]]
      }
      foreach label {placement global_routing extracted} {
        set row [dict get $paths $label $endpoint]
        lappend line [format %.0f [expr {100.0 * [dict get $row wire] / [dict get $row data]}]]
      }
      lassign [path_lengths extracted $endpoint $routed] length steiner_length layers
      lappend line [format %.2f [expr {$length / $steiner_length}]]
      dict for {layer value} $layers {
        add_length layer_totals $layer $value
      }
      lassign [path_lengths global_routing $endpoint $guided] length steiner_length layers
      lappend line [format %.2f [expr {$length / $steiner_length}]]
      dict for {layer value} $layers {
        add_length guide_totals $layer $value
      }
      foreach label {placement global_routing extracted} {
        lappend line [nanoseconds [dict get $paths $label $endpoint skew]]
      }
      puts $report [format $format {*}$line]
    }

    # Compare the clock arrivals
    puts $report "\nClock arrival at launch and capture (ns)\n"
    set format "%-3s %-46s %6s %6s  %6s %6s  %6s %6s"
    puts $report [format $format # endpoint "P lau" "P cap" "G lau" "G cap" "E lau" "E cap"]
    set index 0
    foreach endpoint $endpoints {
      set line [list [incr index] [string range $endpoint end-45 end]]
      foreach label {placement global_routing extracted} {
        lappend line [nanoseconds [dict get $paths $label $endpoint launch]] [nanoseconds [dict get $paths $label $endpoint capture]]
      }
      puts $report [format $format {*}$line]
    }

    # Compare the layers of the path nets
    puts $report "\nLayers of the data-path nets (um)\n"
    foreach {title totals} [list "routed (E)" $layer_totals "global route (G)" $guide_totals] {
      set sum [tcl::mathop::+ {*}[dict values $totals]]
      puts $report "$title: [join [lmap {layer value} $totals {format "%s %.0f (%.0f%%)" $layer $value [expr {100.0 * $value / $sum}]}] {, }]"
    }

    # Compare the candidate estimates with the extracted slack
    puts $report "\nSlack of the candidate estimates (ns) against the extracted view\n"
    set columns [concat placement $candidates placement_routed_netlist [lmap name $candidates {set name ${name}_routed_netlist}]]
    puts $report "columns: E, then on cts.odb: [join [lrange $columns 0 [llength $candidates]] {, }],"
    puts $report "then on the routed netlist: [join [lrange $columns [expr {[llength $candidates] + 1}] end] {, }]\n"
    set index 0
    foreach column $columns {
      dict set error_sum $column 0.0
    }
    foreach endpoint $endpoints {
      set extracted [dict get $paths extracted $endpoint slack]
      set line [format "%-3s %-46s %7s " [incr index] [string range $endpoint end-45 end] [nanoseconds $extracted]]
      foreach column $columns {
        set slack [dict get $paths $column $endpoint slack]
        append line [format " %7s" [nanoseconds $slack]]
        dict set error_sum $column [expr {[dict get $error_sum $column] + $slack - $extracted}]
      }
      puts $report $line
    }
    set line [format "%-3s %-46s %7s " "" "mean estimate minus extracted" ""]
    foreach column $columns {
      append line [format " %7.2f" [expr {[dict get $error_sum $column] / $endpoint_count * 1e9}]]
    }
    puts $report $line

    # Compare the estimates of cts.odb with its global route too
    set line [format "%-3s %-46s %7s " "" "mean estimate minus global routing (cts.odb)" ""]
    foreach column [lrange $columns 0 [llength $candidates]] {
      set sum 0.0
      foreach endpoint $endpoints {
        set sum [expr {$sum + [dict get $paths $column $endpoint slack] - [dict get $paths global_routing $endpoint slack]}]
      }
      append line [format " %7.2f" [expr {$sum / $endpoint_count * 1e9}]]
    }
    puts $report $line
    close $report
    puts [read [set file [open $dir/correlation.rpt]]]
    close $file
  }

  default {
    error "correlation: unknown stage $stage"
  }
}
puts "correlation: stage $stage done"
