# Timing model of one corner and mode

read_liberty $::env(HANDOFF_CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Drop the input drivers from the constraints
# write_timing_model adds the clock port's driving cell to every arc, so the model is written
# from a copy of the signed-off SDC without set_driving_cell.
set mode $::env(HANDOFF_MODE)
set source [open constraints/$mode.sdc]
set lines {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  lappend lines $line
}
close $source
set model_sdc $::env(HANDOFF_WORK)/$::env(HANDOFF_LIBRARY).sdc
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file

# Read the constraints on the built trees
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the model
set start [clock seconds]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name gannat_cpr $::env(HANDOFF_LIB)
puts "handoff: $::env(HANDOFF_LIBRARY) written in [expr {[clock seconds] - $start}] s"
