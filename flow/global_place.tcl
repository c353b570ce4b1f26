# Global placement

read_db $::env(FLOW_DIR)/scan.odb
source flow/libraries.tcl
source flow/parasitics.tcl
source flow/checks.tcl

# Read and check the functional constraints
read_sdc_checked constraints/func.sdc
check_constraints $::env(FLOW_DIR)/global_place_setup.rpt

# Buffer the ports
# buffer_ports passes over the test controls because they are held by case analysis, so
# they get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Give each tie its own cell beside its load
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
check_supplies

# Place the cells
# Timing-driven placement without the routability mode, at a density that leaves room in the
# band once the channels are held to their partial blockages.
set start [clock seconds]
global_placement -timing_driven -density 0.6
puts "global_place: placed in [expr {[clock seconds] - $start}] s"

# Repair slew, capacitance and fanout
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "global_place: repaired in [expr {[clock seconds] - $start}] s"
check_supplies

check_macros
report_design_area
write_db $::env(FLOW_DIR)/global_place.odb
write_def $::env(FLOW_DIR)/global_place.def
