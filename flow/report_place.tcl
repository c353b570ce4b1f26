# Timing at placement

read_db $::env(FLOW_DIR)/place.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/checks.tcl
read_sdc_checked constraints/func.sdc

# Estimate wires from the placement
# Clocks are ideal until the tree is built, so the figures hold the specification's
# uncertainty and 5% derates but no clock skew.
estimate_parasitics -placement

set report $::env(FLOW_DIR)/place_timing.rpt
set file [open $report w]
puts $file "Timing at placement, ss_100C_1v60, functional mode, ideal clocks, wires estimated from placement"
puts $file ""
puts $file [format "%-34s %10s %12s %10s" paths "WNS (ns)" "TNS (ns)" endpoints]

# Sum the slack of each clock's endpoints
proc slack_line {label paths} {
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} {
    error "timing: no path for $label"
  }
  set line [format "%-34s %10.3f %12.3f %10d" $label $worst $total [llength $paths]]
  puts $::file $line
  puts "timing: $line"
}
set search {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30}
foreach clock {clk_core rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx} {
  slack_line "$clock, all endpoints" [find_timing_paths {*}$search -to [get_clocks $clock]]
}
slack_line "clk_core, register to register" [find_timing_paths {*}$search -from [all_registers -clock_pins] -to [get_clocks clk_core]]
slack_line "clk_core, from inputs" [find_timing_paths {*}$search -from [all_inputs] -to [get_clocks clk_core]]
close $file

# List the worst paths
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [get_clocks clk_core] -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
foreach clock {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: report in $report"
