# Detailed placement

read_db $::env(FLOW_DIR)/global_place.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/checks.tcl
read_sdc_checked constraints/func.sdc

# Drop the placement regions
# Global placement kept the transmit stages in their regions. Detailed placement only
# legalizes them where they are, and with the regions kept it stopped on a range check after
# repair_design, so the regions and their groups end here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Repair setup paths with placement wires
# Timing-driven global placement sizes nothing for setup, so the weakest gates on the long
# paths are upsized here before legalization. The margin leaves room for the tree.
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -max_passes 6
puts "detail_place: timing repaired in [expr {[clock seconds] - $start}] s"

# Legalize the cells
# conb_1 beside some cells breaks npc.2, so tie cells get a site of padding on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A cell that the global placer leaves at a pin in a channel mouth is up to 460 um from the
# nearest row in the band, so cells may move that far.
detailed_placement -max_displacement {1000 600}

# Repair the slews of cells that legalization moved far, then place the repairs
# As in global placement, the test controls are freed so that their trees are repaired too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

check_macros
report_design_area
write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
