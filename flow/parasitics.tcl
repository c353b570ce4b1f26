# Wire parasitics, routing layers and cell choice for estimates and repair

# Set layer parasitics
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
set_layer_rc -via mcon -resistance 9.249146e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.368786e-3
set_layer_rc -via via3 -resistance 0.376635e-3
set_layer_rc -via via4 -resistance 0.00580e-3
# Estimate signal wires from the routed layer mix
# Run r05 routed its signal nets 35% on met1, 34% on met2, 23% on met3 and 8% on met4, at
# 1.11 times their Steiner length, and sign-off's slow-corner extraction gave 0.212 fF per
# routed um. The values are that mix times 1.11, so that repair at placement sees the wire
# that the route will give. With met2 alone the estimate was 3.5 ns optimistic on r05's 20
# worst endpoints.
set_wire_rc -signal -resistance 7.356e-04 -capacitance 2.350e-04
set_wire_rc -clock -layer met3

# Keep signals below met5, which belongs to the grid and the top level
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep out cells that the flow never places
set_dont_use $::env(DONT_USE_CELLS)
