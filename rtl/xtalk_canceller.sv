// Crosstalk canceller and LMS taps of one victim stream

module xtalk_canceller #(
  parameter int CANCEL_TAPS = 3,
  parameter bit PATH_B = 1'b0
) (
  input  logic                         rst_n,
  input  logic                         clk_s1,
  input  logic                         clk_s2,
  input  logic                         clk_lms_s3,
  input  logic                         clk_lms_s4,
  input  logic                         clk_lms_s5,
  input  logic [CANCEL_TAPS-1:0]       clk_tap,
  input  logic [1:0]                   qam_order,
  input  logic [3:0]                   lms_step,

  // forward path
  input  logic [12:0]                  y_i,
  input  logic [12:0]                  y_q,
  input  logic [CANCEL_TAPS-1:0][9:0]  aggressor_level,
  input  logic [CANCEL_TAPS-1:0][21:0] rotated_tap,
  output logic [CANCEL_TAPS-1:0][21:0] tap,
  output logic [11:0]                  z_i_s2_q,
  output logic [11:0]                  z_q_s2_q,
  output logic [9:0]                   level_s2_q,
  output logic [7:0]                   decision_s2_q,

  // LMS
  input  logic [9:0]                   lms_aggressor,
  input  logic                         lms_cross_s3,
  input  logic [1:0]                   lms_slot_s5,
  input  logic [3:0]                   coarse_cos,
  input  logic [3:0]                   coarse_sin
);

  import cpr_pkg::*;

  localparam int WIDTH = 19;
  localparam int DIGITS = 3;
  localparam int ROWS = 2 * DIGITS * CANCEL_TAPS + 1;

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;
  typedef logic [DIGITS-1:0][WIDTH-1:0] product_t;

  // reduce the rows to a carry-save pair with full adders
  function automatic pair_t compress(input rows_t rows_in);
    rows_t rows;
    rows_t next;
    int count;
    int groups;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
          next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                 | (rows[3 * group] & rows[3 * group + 2])
                                 | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * groups && row < count) begin
          next[row - groups] = rows[row];
        end
      end
      rows = next;
      count = 2 * groups + count % 3;
    end
    return {rows[1], rows[0]};
  endfunction

  // Booth rows of a tap coefficient times a 5-bit level. The first two
  // negation bits go into the next row's free low bits, the last is returned.
  function automatic product_t booth_rows(input logic [10:0] coefficient,
                                          input logic [4:0] level,
                                          input logic negate,
                                          output logic last_negative);
    product_t rows;
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] magnitude;
    logic [6:0] bits;
    logic [2:0] window;
    logic one;
    logic two;
    logic negative;
    logic carry_in;
    rows = '0;
    single = WIDTH'(signed'(coefficient));
    bits = {level[4], level, 1'b0};
    carry_in = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = bits[2 * digit +: 3];
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative = window[2] ^ negate;
      magnitude = one ? single : (two ? single << 1 : '0);
      rows[digit] = (negative ? ~magnitude : magnitude) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = carry_in;
      end
      carry_in = negative;
    end
    last_negative = carry_in;
    return rows;
  endfunction

  // tap products with the tentative levels, cycle 1
  logic [CANCEL_TAPS-1:0][21:0] coefficient;
  rows_t rows_i;
  rows_t rows_q;
  pair_t pair_i;
  pair_t pair_q;

  always_comb begin
    for (int index = 0; index < CANCEL_TAPS; index++) begin
      if (index == 1 || index == 2) begin
        coefficient[index] = rotated_tap[index];
      end else begin
        coefficient[index] = tap[index];
      end
    end
  end

  always_comb begin
    product_t product;
    logic [2 * CANCEL_TAPS - 1:0] last_i;
    logic [2 * CANCEL_TAPS - 1:0] last_q;
    logic [3:0] count_i;
    logic [3:0] count_q;
    rows_i = '0;
    rows_q = '0;
    for (int index = 0; index < CANCEL_TAPS; index++) begin
      product = booth_rows(coefficient[index][21:11], aggressor_level[index][9:5], 1'b0, last_i[2 * index]);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[2 * DIGITS * index + digit] = product[digit];
      end
      product = booth_rows(coefficient[index][10:0], aggressor_level[index][4:0], 1'b1, last_i[2 * index + 1]);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[2 * DIGITS * index + DIGITS + digit] = product[digit];
      end
      product = booth_rows(coefficient[index][21:11], aggressor_level[index][4:0], 1'b0, last_q[2 * index]);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_q[2 * DIGITS * index + digit] = product[digit];
      end
      product = booth_rows(coefficient[index][10:0], aggressor_level[index][9:5], 1'b0, last_q[2 * index + 1]);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_q[2 * DIGITS * index + DIGITS + digit] = product[digit];
      end
    end
    count_i = '0;
    count_q = '0;
    for (int index = 0; index < 2 * CANCEL_TAPS; index++) begin
      count_i = count_i + 4'(last_i[index]);
      count_q = count_q + 4'(last_q[index]);
    end
    rows_i[ROWS - 1] = WIDTH'(count_i) << (2 * DIGITS - 2);
    rows_q[ROWS - 1] = WIDTH'(count_q) << (2 * DIGITS - 2);
  end

  assign pair_i = compress(rows_i);
  assign pair_q = compress(rows_q);

  pair_t pair_i_s1_q;
  pair_t pair_q_s1_q;
  logic [12:0] y_i_s1_q;
  logic [12:0] y_q_s1_q;

  always_ff @(posedge clk_s1) begin
    pair_i_s1_q <= pair_i;
    pair_q_s1_q <= pair_q;
    y_i_s1_q <= y_i;
    y_q_s1_q <= y_q;
  end

  // subtraction and final slice, cycle 2
  function automatic logic [11:0] cancel(input logic [12:0] sample, input pair_t pair);
    logic [WIDTH-1:0] total;
    logic signed [WIDTH-5:0] shifted;
    total = {{(WIDTH - 17){sample[12]}}, sample, 4'b1000} - pair[0] - pair[1];
    shifted = signed'(total[WIDTH-1:4]);
    if (shifted > 2047) begin
      return 12'h7FF;
    end
    if (shifted < -2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  logic [11:0] z_i;
  logic [11:0] z_q;
  logic [4:0]  level_i;
  logic [4:0]  level_q;
  logic [7:0]  decision;

  assign z_i = cancel(y_i_s1_q, pair_i_s1_q);
  assign z_q = cancel(y_q_s1_q, pair_q_s1_q);

  qam_slicer u_final_slicer (
    .qam_order (qam_order),
    .sample_i  (z_i),
    .sample_q  (z_q),
    .level_i   (level_i),
    .level_q   (level_q),
    .decision  (decision)
  );

  always_ff @(posedge clk_s2) begin
    z_i_s2_q <= z_i;
    z_q_s2_q <= z_q;
    level_s2_q <= {level_i, level_q};
    decision_s2_q <= decision;
  end

  // LMS error against the final decision, cycle 3
  logic signed [10:0] error_i_s3_q;
  logic signed [10:0] error_q_s3_q;
  logic [9:0]         aggressor_s3_q;

  always_ff @(posedge clk_lms_s3) begin
    error_i_s3_q <= 11'(z_i_s2_q - {level_s2_q[9:5], 7'b0});
    error_q_s3_q <= 11'(z_q_s2_q - {level_s2_q[4:0], 7'b0});
    aggressor_s3_q <= lms_aggressor;
  end

  // Rotate the error back by the coarse phasor for a cross-path slot, cycle 4.
  // A same-path slot takes eight times the error, the coarse phasor's scale.
  logic signed [3:0]  cos_coarse;
  logic signed [3:0]  sin_coarse;
  logic signed [15:0] turned_i;
  logic signed [15:0] turned_q;
  logic signed [15:0] error_i_s4_q;
  logic signed [15:0] error_q_s4_q;
  logic [9:0]         aggressor_s4_q;

  assign cos_coarse = signed'(coarse_cos);
  assign sin_coarse = signed'(coarse_sin);

  always_comb begin
    if (PATH_B) begin
      turned_i = 16'(error_i_s3_q * cos_coarse + error_q_s3_q * sin_coarse);
      turned_q = 16'(error_q_s3_q * cos_coarse - error_i_s3_q * sin_coarse);
    end else begin
      turned_i = 16'(error_i_s3_q * cos_coarse - error_q_s3_q * sin_coarse);
      turned_q = 16'(error_q_s3_q * cos_coarse + error_i_s3_q * sin_coarse);
    end
  end

  always_ff @(posedge clk_lms_s4) begin
    if (lms_cross_s3) begin
      error_i_s4_q <= turned_i;
      error_q_s4_q <= turned_q;
    end else begin
      error_i_s4_q <= 16'(error_i_s3_q) <<< 3;
      error_q_s4_q <= 16'(error_q_s3_q) <<< 3;
    end
    aggressor_s4_q <= aggressor_s3_q;
  end

  // gradient, error times the conjugate aggressor level, cycle 5
  logic signed [4:0]  aggressor_i;
  logic signed [4:0]  aggressor_q;
  logic signed [19:0] gradient_i_s5_q;
  logic signed [19:0] gradient_q_s5_q;

  assign aggressor_i = signed'(aggressor_s4_q[9:5]);
  assign aggressor_q = signed'(aggressor_s4_q[4:0]);

  always_ff @(posedge clk_lms_s5) begin
    gradient_i_s5_q <= 20'(error_i_s4_q * aggressor_i + error_q_s4_q * aggressor_q);
    gradient_q_s5_q <= 20'(error_q_s4_q * aggressor_i - error_i_s4_q * aggressor_q);
  end

  // update of the slot's tap with a rounded shift, cycle 6
  function automatic logic [ACC_BITS-1:0] update(input logic [ACC_BITS-1:0] acc,
                                                 input logic signed [19:0] gradient,
                                                 input logic [3:0] step);
    logic signed [19:0] shifted;
    logic round;
    logic signed [ACC_BITS:0] total;
    shifted = gradient >>> step;
    round = (step != 4'd0) ? gradient[5'(step) - 5'd1] : 1'b0;
    total = (ACC_BITS + 1)'(signed'(acc)) + (ACC_BITS + 1)'(shifted) + (ACC_BITS + 1)'(round);
    if (total > (ACC_BITS + 1)'((1 << (ACC_BITS - 1)) - 1)) begin
      return {1'b0, {(ACC_BITS - 1){1'b1}}};
    end
    if (total < -(ACC_BITS + 1)'(1 << (ACC_BITS - 1))) begin
      return {1'b1, {(ACC_BITS - 1){1'b0}}};
    end
    return total[ACC_BITS-1:0];
  endfunction

  logic [CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_i;
  logic [CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_q;
  logic [ACC_BITS-1:0] updated_i;
  logic [ACC_BITS-1:0] updated_q;

  assign updated_i = update(acc_i[lms_slot_s5], gradient_i_s5_q, lms_step);
  assign updated_q = update(acc_q[lms_slot_s5], gradient_q_s5_q, lms_step);

  // Each tap register has its own gated clock, so only the slot's tap loads.
  for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_tap
    logic [ACC_BITS-1:0] acc_i_q;
    logic [ACC_BITS-1:0] acc_q_q;

    always_ff @(posedge clk_tap[index] or negedge rst_n) begin
      if (!rst_n) begin
        acc_i_q <= '0;
        acc_q_q <= '0;
      end else begin
        acc_i_q <= updated_i;
        acc_q_q <= updated_q;
      end
    end

    assign acc_i[index] = acc_i_q;
    assign acc_q[index] = acc_q_q;
    assign tap[index] = {acc_i_q[ACC_BITS-1:TAP_FRACTION], acc_q_q[ACC_BITS-1:TAP_FRACTION]};
  end

endmodule
