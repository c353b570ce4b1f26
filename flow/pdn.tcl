# Power grid

read_db $::env(FLOW_DIR)/floorplan.odb
set_thread_count $::env(THREADS)

# Connect the supply pins
source flow/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# The met4 straps run north-south and the met5 straps east-west, and the block's supply
# pins are its met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs
# The met5 straps run on over every macro and drop onto its met4 supply ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary -halo {2 2 2 2} \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check the supplies
source flow/checks.tcl
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/pdn.odb
