// Numerically controlled oscillator of one phase

module stream_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic [24:0] freq_step,
  input  logic [27:0] prop_step,
  output logic [27:0] phase_s6_q
);

  import cpr_pkg::*;

  // The proportional step is zero unless an error is due. Both sums are formed
  // in parallel and step_valid picks one at the end, because it arrives late:
  // it follows dec_ready through the read issue.
  logic [NCO_BITS-1:0] held;
  logic [NCO_BITS-1:0] stepped;

  assign held = phase_s6_q + prop_step;
  assign stepped = phase_s6_q + prop_step + NCO_BITS'(signed'(freq_step));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_s6_q <= '0;
    end else begin
      phase_s6_q <= step_valid ? stepped : held;
    end
  end

endmodule
