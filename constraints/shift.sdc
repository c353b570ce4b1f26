# Scan shift mode

# Clock
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test controls
# Hold test_mode high so that every clock_mux passes scan_clk and every reset_sync output
# stays inactive.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Scan flop data inputs
# With scan_en high every scan flop loads SCD, so its D input reaches no state in this mode.
# The kit's Liberty puts no SCE condition on the D checks, and the timer would check them
# against scan_clk and repair hold on functional paths. The scan shift simulation changes
# every data port in every shift cycle and checks that each chain still shifts exactly.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
set_false_path -to [get_pins -filter "lib_pin_name == D" -of_objects $scan_flops]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan ports, against the mean scan_clk arrival
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester drives and strobes every other port on the scan cycle, so they get the scan
# ports' budget. The functional clock ports are data here, since every clock_mux selects scan_clk.
set functional_inputs [get_ports "rxl_* dec_ready cfg_in_data* cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready clk_core clk_tx tx_in*"]
set functional_outputs [get_ports "dec_data* dec_valid cfg_in_ready cfg_out_data* cfg_out_first cfg_out_last cfg_out_valid tx_out*"]
set_input_delay {*}$scan_clock -max 10.0 $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs
set_output_delay {*}$scan_clock -max 10.0 $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs

# Resets
# The reset ports still clear the reset_sync flops asynchronously in shift, so they are
# bounded as in functional mode.
set reset_ports [get_ports "rst_core_n rst_rxl*_n rst_tx_n"]
set_max_delay 4.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
