# Gannat-CPR sign-off configuration of the RTL change on run r21's routed layout (run r24)
# The design is the patched copy of the sources that mk/eco_rtl.mk makes, and the layout
# is the routed database of the hold-chain stage with the change's edits. Everything else
# is as in signoff/gannat_cpr.toml, with the same limits.
include = "signoff/gannat_cpr.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The change keeps the ports, the pins and the outline of the routed layout, and leaves its
# cells where they were. It replaces the NAND2 of read_ready_q and advance by an inverter and
# three buffers of the proportional steps by AND gates, moves valid_s6_q to a clock leaf
# without a gate, and adds 15 copies of advance_copy_q. The decap and fill are taken out and
# placed again around the new cells.
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_086703_", "place3586", "wire6469", "wire6470", "u_datapath.valid_s6_q*", "u_datapath.advance_copy_q*"]
reason = "the NAND2 and the three buffers that the RTL change replaces, the register that it moves to another clock leaf and the registers that it adds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A read of the word that the other port writes in the same cycle is undefined in
# the macro, and the kit's model hides it, so the simulations use our own models.
# The layout is made with a run-time copy of each macro's LEF that gives every input pin a
# gate area, so that antenna repair sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.v"]
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_models.v"]
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The macros' Liberty view limits the transition at the address and write mask pins to
# 0.04 ns, which no kit cell can drive at the slow corner, so these pins are held to the
# constraints' 1.0 ns instead.
[[timing.macro_pin]]
name = ["u_deskew_ram*.u_macro/addr0*", "u_deskew_ram*.u_macro/addr1*", "u_deskew_ram*.u_macro/wmask0*",
        "u_pilot_ram*.u_macro/addr0*", "u_pilot_ram*.u_macro/addr1*", "u_pilot_ram*.u_macro/wmask0*"]
reason = "the kit's 0.04 ns transition limit on SRAM address and mask pins is met by no kit cell"

# Clock-domain crossings, as the specification's section on clocks and resets gives them.
# Every clock is asynchronous to the others.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.wr_gray_q", "u_lane_fifo*.rd_gray_q"]
reason = "the write and read pointers of each lane FIFO cross in Gray code into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.wr_ready_q", "u_lane_fifo*.rd_stop_q", "u_lane_fifo*.overrun_toggle_q"]
reason = "the lane side's ready flag, the core side's stop flag and the overrun toggle each cross one bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.mem_q"]
to = ["u_lane_fifo*.rd_word_q"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is held until the read pointer passes it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_sync_core.meta_q", "u_rst_sync_core.sync_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rxl*_n"]
to = ["u_rst_sync_rxl*.meta_q", "u_rst_sync_rxl*.sync_q"]
modes = ["func"]
reason = "each lane reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_rst_sync_tx.meta_q", "u_rst_sync_tx.sync_q"]
modes = ["func"]
reason = "the transmit reset is asserted asynchronously and released through its reset synchronizer"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# In shift mode every data port is timed against scan_clk, as the shift SDC writes it,
# so that hold at the ports is checked while the chains shift.
[[timing.port]]
name = "rxl_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In mode func each scan port is timed against its chain's clock, and the paths to scan_out
# are cut, since nothing samples it outside shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "clk_core"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "clk_tx"
modes = ["shift"]
input_ns = [0.0, 10.0]
