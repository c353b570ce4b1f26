# Timing at both corners

# Write setup and hold slack of every corner, with the worst paths, to a report
proc report_timing_corners {title report access {mode func}} {
  set file [open $report $access]
  puts $file "Timing $title, mode $mode, propagated clocks"
  puts $file [format "%-8s %-6s %10s %12s %10s" corner check "WNS (ns)" "TNS (ns)" failing]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {setup hold} min_max {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
      set failing [llength [find_timing_paths -scenes $corner -path_delay $min_max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
      set line [format "%-8s %-6s %10.3f %12.3f %10d" $corner $check $worst $total $failing]
      puts $file $line
      puts "timing: $line"
    }
  }
  puts $file ""
  close $file
  report_checks -scenes slow -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
  report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report
}
