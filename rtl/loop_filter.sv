// Second-order loop filter of the common-mode or differential-mode loop

module loop_filter #(
  parameter bit DIFFERENTIAL = 1'b0
) (
  input  logic             rst_n,
  input  logic             clk_s4,
  input  logic             clk_s5,
  input  logic [3:0][17:0] detect,
  input  logic [5:0]       detect_sel,
  input  logic [15:0]      gains,
  output logic [27:0]      prop,
  output logic [27:0]      freq_q
);

  import cpr_pkg::*;

  logic [3:0] kp_mantissa;
  logic [3:0] kp_shift;
  logic [3:0] ki_mantissa;
  logic [3:0] ki_shift;

  assign kp_mantissa = gains[3:0];
  assign kp_shift = gains[7:4];
  assign ki_mantissa = gains[11:8];
  assign ki_shift = gains[15:12];

  // Weights of the two streams of a path in twice the path estimate:
  // the first stream, the second, or both for their mean.
  function automatic logic signed [ERROR_BITS-1:0] path_sum(input logic [1:0] select,
                                                            input logic [17:0] first,
                                                            input logic [17:0] second);
    logic signed [ERROR_BITS-1:0] one;
    logic signed [ERROR_BITS-1:0] other;
    one = ERROR_BITS'(signed'(first));
    other = ERROR_BITS'(signed'(second));
    case (select)
      2'd0: return one <<< 1;
      2'd1: return other <<< 1;
      default: return one + other;
    endcase
  endfunction

  // combined error and gain shifts, cycle 4
  logic signed [ERROR_BITS-1:0]         path_a;
  logic signed [ERROR_BITS-1:0]         path_b;
  logic signed [ERROR_BITS-1:0]         error;
  logic signed [SHIFTED_ERROR_BITS-1:0] scaled;
  logic signed [SHIFTED_ERROR_BITS-1:0] prop_error_s4_q;
  logic signed [SHIFTED_ERROR_BITS-1:0] int_error_s4_q;

  assign path_a = path_sum(detect_sel[1:0], detect[0], detect[1]);
  assign path_b = path_sum(detect_sel[5:4], detect[2], detect[3]);
  assign error = DIFFERENTIAL ? path_a - path_b : path_a + path_b;
  assign scaled = SHIFTED_ERROR_BITS'(error) <<< ERROR_GAIN_SHIFT;

  always_ff @(posedge clk_s4) begin
    prop_error_s4_q <= scaled >>> kp_shift;
    int_error_s4_q <= scaled >>> ki_shift;
  end

  // proportional term and frequency integrator, cycle 5; the path steps are registered outside
  logic signed [FREQ_BITS:0] freq_sum;
  logic [FREQ_BITS-1:0]      freq_next;

  assign freq_sum = (FREQ_BITS + 1)'(signed'(freq_q))
                    + (FREQ_BITS + 1)'(int_error_s4_q * signed'({1'b0, ki_mantissa}));

  always_comb begin
    if (freq_sum > (FREQ_BITS + 1)'((1 << (FREQ_BITS - 1)) - 1)) begin
      freq_next = {1'b0, {(FREQ_BITS - 1){1'b1}}};
    end else if (freq_sum < -(FREQ_BITS + 1)'(1 << (FREQ_BITS - 1))) begin
      freq_next = {1'b1, {(FREQ_BITS - 1){1'b0}}};
    end else begin
      freq_next = freq_sum[FREQ_BITS-1:0];
    end
  end

  assign prop = NCO_BITS'(prop_error_s4_q * signed'({1'b0, kp_mantissa}));

  always_ff @(posedge clk_s5 or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= '0;
    end else begin
      freq_q <= freq_next;
    end
  end

endmodule
