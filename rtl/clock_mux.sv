// Test clock mux

module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Use a kit mux so that the tree sees one fixed cell at the root
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
