# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Drop cells without signal pins
# Taps, fill and decaps have no simulation model and no function.
set dropped 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan-sim: $dropped cells without signal pins left out"

write_verilog $::env(SCAN_NETLIST)
