# Gannat-CPR: the specification's limits for the flat block
kind = "block"
kit = "sky130hd"

# planned size is 39,000 cells; the ceiling is twice that
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 4.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "rxl_clk*"
modes = ["func"]
period_ns = 9.999
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.300]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# lanes, against the lane clock at the pin
[[timing.port]]
name = "rxl_data*"
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "rxl_valid*"
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "rxl_marker*"
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# decoder stream
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# configuration stream
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# transmit pass-through
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# throughput while a backlog drains
[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 1000

# phase loop, decision to rotation
[[goal]]
figure = "bench_loop_latency_cycles"
max = 9

# outline at the starting utilization, fixed at RTL freeze: 0.531 mm2 of standard cells
# (the frozen netlist with its 6,092 scan flops) at 45% of the core outside the
# 1.519 mm2 of macros, at 1.5:1, gives a core of 2,012 x 1,342 um; with a 10 um pin
# margin on each side the die is 2,032 x 1,362 um
[[goal]]
figure = "die_area_um2"
max = 2780000
