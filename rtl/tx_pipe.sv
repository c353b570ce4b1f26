// Transmit pass-through stages

module tx_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] tx_in,
  output logic [143:0] tx_out
);

  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  // stage 1 is placed by the south pins, stage 2 by the north pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= tx_in;
      stage2_q <= stage1_q;
    end
  end

  assign tx_out = stage2_q;

endmodule
