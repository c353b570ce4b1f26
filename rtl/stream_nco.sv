// Numerically controlled oscillator of one stream phase

module stream_nco #(
  parameter bit COMMON = 1'b1,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        error_valid,
  input  logic [27:0] freq_cm,
  input  logic [27:0] freq_dm,
  input  logic [27:0] prop_cm,
  input  logic [27:0] prop_dm,
  output logic [27:0] phase_s6_q
);

  import cpr_pkg::*;

  // The phase advances by the common-mode term plus or minus the
  // differential-mode term. The accumulator of the differential-mode phase
  // takes the differential-mode term alone.
  logic [NCO_BITS-1:0] step_cm;
  logic [NCO_BITS-1:0] step_dm;
  logic [NCO_BITS-1:0] error_cm;
  logic [NCO_BITS-1:0] error_dm;
  logic [NCO_BITS-1:0] held;
  logic [NCO_BITS-1:0] stepped;

  assign step_cm = COMMON ? NCO_BITS'(signed'(freq_cm[FREQ_BITS-1:FREQ_TO_NCO_SHIFT])) : '0;
  assign step_dm = NCO_BITS'(signed'(freq_dm[FREQ_BITS-1:FREQ_TO_NCO_SHIFT]));
  assign error_cm = (COMMON && error_valid) ? prop_cm : '0;
  assign error_dm = error_valid ? prop_dm : '0;

  // Both sums are formed in parallel and step_valid picks one at the end,
  // because it arrives late: it follows dec_ready through the read issue.
  always_comb begin
    if (SUBTRACT) begin
      held = phase_s6_q + error_cm - error_dm;
      stepped = phase_s6_q + error_cm - error_dm + step_cm - step_dm;
    end else begin
      held = phase_s6_q + error_cm + error_dm;
      stepped = phase_s6_q + error_cm + error_dm + step_cm + step_dm;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_s6_q <= '0;
    end else begin
      phase_s6_q <= step_valid ? stepped : held;
    end
  end

endmodule
