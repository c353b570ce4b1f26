# Gannat-CPR sign-off configuration
include = "signoff/gannat_cpr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[timing.port]]
name = "clk_core"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "clk_tx"
modes = ["shift"]
input_ns = [0.0, 10.0]
