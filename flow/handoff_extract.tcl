# Hand-off extraction of one corner

read_db $::env(HANDOFF_ODB)

# Set the kit's via resistances
# The technology LEF gives no cut resistance, so extraction would take every via as a short.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the rules of the corner
set start [clock seconds]
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $::env(HANDOFF_CORNER) extracted with [file tail $::env(HANDOFF_RULES)] in [expr {[clock seconds] - $start}] s"
