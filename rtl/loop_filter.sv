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
  input  logic [3:0][7:0]  mantissas,
  output logic [27:0]      prop_sum,
  output logic [27:0]      prop_carry,
  output logic [27:0]      freq_q
);

  import cpr_pkg::*;

  logic [3:0] kp_shift;
  logic [3:0] ki_shift;

  assign kp_shift = gains[7:4];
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

  // proportional term and frequency integrator, cycle 5
  // The mantissas are static, so each of their bits gates one shifted row of
  // the error and the products are plain carry-save sums. Row bit j takes its
  // gate from copy j / 8 of the mantissas. The proportional term leaves as a
  // carry-save pair, which the path sums in cpr_datapath add.
  logic [4*NCO_BITS-1:0]      prop_rows;
  logic [5*(FREQ_BITS+1)-1:0] freq_rows;
  logic [FREQ_BITS:0]         freq_sum;
  logic [FREQ_BITS:0]         freq_carry;
  logic [FREQ_BITS:0]         freq_total;
  logic [FREQ_BITS-1:0]       freq_next;

  for (genvar row = 0; row < 4; row++) begin : g_rows
    logic [NCO_BITS-1:0] prop_shifted;
    logic [FREQ_BITS:0]  int_shifted;

    assign prop_shifted = NCO_BITS'(prop_error_s4_q) << row;
    assign int_shifted = (FREQ_BITS + 1)'(int_error_s4_q) << row;

    for (genvar position = 0; position < FREQ_BITS + 1; position++) begin : g_bit
      if (position < NCO_BITS) begin : g_prop
        assign prop_rows[row * NCO_BITS + position] = mantissas[position / 8][row] & prop_shifted[position];
      end
      assign freq_rows[row * (FREQ_BITS + 1) + position] = mantissas[position / 8][4 + row] & int_shifted[position];
    end
  end

  assign freq_rows[4 * (FREQ_BITS + 1) +: FREQ_BITS + 1] = (FREQ_BITS + 1)'(signed'(freq_q));

  carry_save #(
    .WIDTH (NCO_BITS),
    .ROWS  (4)
  ) u_prop_rows (
    .rows  (prop_rows),
    .sum   (prop_sum),
    .carry (prop_carry)
  );

  carry_save #(
    .WIDTH (FREQ_BITS + 1),
    .ROWS  (5)
  ) u_freq_rows (
    .rows  (freq_rows),
    .sum   (freq_sum),
    .carry (freq_carry)
  );

  prefix_adder #(
    .WIDTH (FREQ_BITS + 1)
  ) u_freq_adder (
    .first    (freq_sum),
    .second   (freq_carry),
    .carry_in (1'b0),
    .sum      (freq_total)
  );

  // Saturate on the top two bits. The sum always fits 29 bits, so they differ
  // exactly when it leaves the 28-bit range.
  always_comb begin
    if (freq_total[FREQ_BITS] != freq_total[FREQ_BITS-1]) begin
      freq_next = {freq_total[FREQ_BITS], {(FREQ_BITS - 1){~freq_total[FREQ_BITS]}}};
    end else begin
      freq_next = freq_total[FREQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk_s5 or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= '0;
    end else begin
      freq_q <= freq_next;
    end
  end

endmodule
