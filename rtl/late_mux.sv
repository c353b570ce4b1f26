// Late select of two precomputed values

module late_mux #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] out
);

  // Instantiate the kit's multiplexers so that synthesis keeps the select at
  // the last gate. ABC times every input from zero and would otherwise fold
  // a late select into the adders in front of it.
  if (WIDTH == 1) begin : g_single
    // A single select usually drives a wide enable, so it takes a strong cell.
    sky130_fd_sc_hd__mux2_4 u_cell (
      .A0 (when_low),
      .A1 (when_high),
      .S  (select),
      .X  (out)
    );
  end else begin : g_vector
    logic select_buffered;

    // Buffer the select once for the whole vector. Synthesis does not buffer
    // a port that drives only kit cells, and dec_ready reaches several vectors.
    sky130_fd_sc_hd__buf_4 u_select_buffer (
      .A (select),
      .X (select_buffered)
    );

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      sky130_fd_sc_hd__mux2_1 u_cell (
        .A0 (when_low[index]),
        .A1 (when_high[index]),
        .S  (select_buffered),
        .X  (out[index])
      );
    end
  end

endmodule
