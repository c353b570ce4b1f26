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
puts $file [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" endpoints]
foreach clock {clk_core rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
    incr count
  }
  set line [format "%-10s %10.3f %12.3f %10d" $clock $worst $total $count]
  puts $file $line
  puts "timing: $line"
}
close $file

# List the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: worst slack [format %.3f [sta::worst_slack_cmd max]] ns, report in $report"
