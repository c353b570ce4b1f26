// Numerically controlled oscillator of one phase

module stream_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_ready,
  input  logic        step_with_ready,
  input  logic        step_without_ready,
  input  logic [24:0] freq_step,
  input  logic [27:0] prop_step,
  output logic [27:0] phase_next,
  output logic [27:0] phase_s6_q
);

  import cpr_pkg::*;

  // The proportional step is zero unless an error is due. Both sums are formed
  // in parallel and the step flag picks one. The flag follows dec_ready through
  // the read issue, so it is formed for both levels of dec_ready and dec_ready
  // selects at the last gate.
  logic [NCO_BITS-1:0] held;
  logic [NCO_BITS-1:0] stepped;
  logic [NCO_BITS-1:0] phase_with_ready;
  logic [NCO_BITS-1:0] phase_without_ready;

  assign held = phase_s6_q + prop_step;
  assign stepped = phase_s6_q + prop_step + NCO_BITS'(signed'(freq_step));
  assign phase_with_ready = step_with_ready ? stepped : held;
  assign phase_without_ready = step_without_ready ? stepped : held;

  late_mux #(
    .WIDTH (NCO_BITS)
  ) u_step_select (
    .select    (dec_ready),
    .when_high (phase_with_ready),
    .when_low  (phase_without_ready),
    .out       (phase_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_s6_q <= '0;
    end else begin
      phase_s6_q <= phase_next;
    end
  end

endmodule
