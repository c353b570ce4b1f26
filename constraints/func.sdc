# Functional mode

# Clocks
create_clock -name clk_core -period 11.111 [get_ports clk_core]
set_clock_uncertainty -setup 0.334 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

foreach lane {0 1 2 3} {
  create_clock -name rxl_clk$lane -period 9.999 [get_ports rxl_clk$lane]
  set_clock_uncertainty -setup 0.300 [get_clocks rxl_clk$lane]
  set_clock_uncertainty -hold 0.050 [get_clocks rxl_clk$lane]
}

create_clock -name clk_tx -period 10.000 [get_ports clk_tx]
set_clock_uncertainty -setup 0.300 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_tx]

# Test controls
# Hold test_mode low so that every clock_mux passes its functional clock and every
# reset_sync drives its own output.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
# Hold every net to 1.0 ns. The SRAMs' own 0.04 ns limit on their address and mask
# pins is left out of the flow's Liberty because no kit cell meets it.
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get 10%.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Lanes, timed against the lane clock at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rxl_data$lane* rxl_valid$lane rxl_marker$lane"]
  set_input_delay -clock rxl_clk$lane -max 4.0 $lane_inputs
  set_input_delay -clock rxl_clk$lane -min 1.0 $lane_inputs
}

# Decoder stream, against the mean clk_core arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5.0 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 5.0 [get_ports "dec_data* dec_valid"]
set_output_delay {*}$core_clock -min 0.0 [get_ports "dec_data* dec_valid"]

# Configuration stream
set cfg_inputs [get_ports "cfg_in_data* cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready"]
set cfg_outputs [get_ports "cfg_in_ready cfg_out_data* cfg_out_first cfg_out_last cfg_out_valid"]
set_input_delay {*}$core_clock -max 6.1 $cfg_inputs
set_input_delay {*}$core_clock -min 0.0 $cfg_inputs
set_output_delay {*}$core_clock -max 5.5 $cfg_outputs
set_output_delay {*}$core_clock -min 0.0 $cfg_outputs

# Transmit pass-through
set tx_clock [at_mean_arrival clk_tx]
set_input_delay {*}$tx_clock -max 5.5 [get_ports tx_in*]
set_input_delay {*}$tx_clock -min 0.0 [get_ports tx_in*]
set_output_delay {*}$tx_clock -max 5.0 [get_ports tx_out*]
set_output_delay {*}$tx_clock -min 0.0 [get_ports tx_out*]

# Resets
# Each reset port is asserted asynchronously and released through a reset_sync in every
# domain that it resets, so it has no clock. Bound it to 4.0 ns and drop its hold check.
set reset_ports [get_ports "rst_core_n rst_rxl*_n rst_tx_n"]
set_max_delay 4.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Lane crossings
# The Gray pointers and status bits of a lane reach the other domain only through the first
# stage of a sync_cell, and the FIFO words are read only once the synchronized write pointer
# covers them. Bound each crossing to 4.0 ns without clock latency, and drop its hold check.
foreach lane {0 1 2 3} {
  set lane_clock [get_clocks rxl_clk$lane]
  set first_stages [get_pins "u_lane_fifo$lane.u_*_sync.meta_q*/D"]
  set words [get_cells "u_lane_fifo$lane.mem_q*"]

  set_max_delay 4.0 -ignore_clock_latency -from $lane_clock -to $first_stages
  set_false_path -hold -from $lane_clock -to $first_stages
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
  set_false_path -hold -from [get_clocks clk_core] -to $first_stages
  set_max_delay 4.0 -ignore_clock_latency -from $words -to [get_clocks clk_core]
  set_false_path -hold -from $words -to [get_clocks clk_core]
}

# Scan ports
# Chains 0 to 6 run in the core domain, chains 7 to 10 in lanes 0 to 3 and chain 11 in the
# transmit domain, and each chain's ports are timed against its own clock.
set scan_clocks [list clk_core clk_core clk_core clk_core clk_core clk_core clk_core \
  rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 clk_tx]
set chain_clocks [dict create clk_core $core_clock clk_tx $tx_clock]
foreach lane {0 1 2 3} {
  dict set chain_clocks rxl_clk$lane [at_mean_arrival rxl_clk$lane]
}
foreach clock $scan_clocks index {0 1 2 3 4 5 6 7 8 9 10 11} {
  set chain_clock [dict get $chain_clocks $clock]
  set_input_delay {*}$chain_clock -max 5.0 [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$chain_clock -max 5.0 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$index\]"]
}

# In functional mode each scan_out carries the last flop of its chain, which nothing outside
# samples. The tester reads scan_out only while shifting, where the shift constraints time it.
set_false_path -to [get_ports scan_out*]
