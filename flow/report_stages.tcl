# Worst path of every loop stage

read_db $::env(FLOW_DIR)/place.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/checks.tcl
read_sdc_checked constraints/func.sdc
estimate_parasitics -placement

# Report the worst path into each stage's registers
# Datapath registers carry the loop cycle that loads them in their names (the NCO stage
# loads phase_s6_q), so a stage's worst path is the worst path into its suffix.
set report $::env(FLOW_DIR)/place_stages.rpt
set file [open $report w]
puts $file "Worst setup path into the registers of each loop stage, ss_100C_1v60, placed, ideal clocks"
puts $file ""
puts $file [format "%-6s %10s %8s  %-s" stage "slack (ns)" registers endpoint]
set missing 0
for {set stage 0} {$stage <= 9} {incr stage} {
  set cells [get_cells -quiet "u_datapath*_s${stage}_q*"]
  if {[llength $cells] == 0} {
    puts $file [format "%-6s %10s %8d  %-s" $stage - 0 "no register ends this stage"]
    continue
  }
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    incr missing
    puts $file [format "%-6s %10s %8d  %-s" $stage - [llength $cells] "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set line [format "%-6s %10.3f %8d  %-s" $stage [get_property $path slack] [llength $cells] [get_full_name [get_property $path endpoint]]]
  puts $file $line
  puts "stages: $line"
}
close $file
for {set stage 0} {$stage <= 9} {incr stage} {
  set cells [get_cells -quiet "u_datapath*_s${stage}_q*"]
  if {[llength $cells] == 0} continue
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  report_checks -path_delay max -to $pins -format full -digits 3 >> $report
}
if {$missing > 0} {
  error "stages: $missing stages have registers but no constrained path"
}
puts "stages: report in $report"
