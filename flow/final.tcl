# Fill, netlists and extraction

read_db $::env(FLOW_DIR)/eco.odb
source flow/corners.tcl
source flow/supplies.tcl
source flow/parasitics.tcl
source flow/checks.tcl
source flow/route_timing.tcl

# Fill the sites left free
# Plain fill has no contacts or wires above the rails, so it is safe beside tie cells and
# among routed wires.
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Check the supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros

# Name every net apart from the instances
# The clock tree stage names some buffers and their output nets alike, and Verilog keeps
# wires and instances in one namespace, so a reader of the netlist stops on such a pair.
# Those nets take a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "final: net [$net getName] still shares its name with an instance"
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"

# Write the database, the DEF and the netlists
# The router's patches are dropped by extraction, so everything is written before it.
# final.v leaves out the cells that have no function, for simulation, and final_pg.v keeps
# every cell with its supply pins.
report_design_area
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} \
  $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_DIR)/final_pg.v

# Extract the wires
define_process_corner -ext_model_index 0 nominal
set start [clock seconds]
extract_parasitics -ext_model_file $::env(FLOW_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
puts "final: extracted in [expr {[clock seconds] - $start}] s"

# Time the extracted layout at both corners
# The rules are nominal, so these figures sit between sign-off's maximum and minimum RC.
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}
report_timing_corners "of the routed layout, nominal extraction" $::env(FLOW_DIR)/final_timing.rpt w
