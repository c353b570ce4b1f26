// Crosstalk cancellers of the four streams and their LMS taps

module xtalk_canceller #(
  parameter int CANCEL_TAPS = 3
) (
  input  logic                              rst_n,
  input  logic                              clk_s1,
  input  logic                              clk_s2,
  input  logic                              clk_lms_s3,
  input  logic                              clk_lms_s4,
  input  logic                              clk_lms_s5,
  input  logic [3:0][CANCEL_TAPS-1:0]       clk_tap,
  input  logic [1:0]                        qam_order,
  input  logic [3:0]                        lms_step,

  // forward paths of the four victims
  input  logic [3:0][12:0]                  y_i,
  input  logic [3:0][12:0]                  y_q,
  input  logic [3:0][CANCEL_TAPS-1:0][9:0]  aggressor_level,
  input  logic [3:0][CANCEL_TAPS-1:0][17:0] rotated_tap,
  output logic [3:0][CANCEL_TAPS-1:0][17:0] tap,
  output logic [3:0][11:0]                  z_i,
  output logic [3:0][11:0]                  z_q,
  output logic [3:0][9:0]                   final_level,
  output logic [3:0][7:0]                   final_decision,

  // LMS, one tap of one victim per LMS symbol
  input  logic [1:0]                        lms_victim,
  input  logic [9:0]                        lms_aggressor,
  input  logic [1:0]                        lms_victim_s3,
  input  logic                              lms_cross_s3,
  input  logic [1:0]                        lms_victim_s4,
  input  logic [1:0]                        lms_slot_s4,
  input  logic [3:0]                        coarse_cos,
  input  logic [3:0]                        coarse_sin
);

  import cpr_pkg::*;

  localparam int WIDTH = 17;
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

  // Booth rows of a tap coefficient times a 5-bit level. A row keeps its 10
  // bits with the top bit inverted, and the sign extension this saves is the
  // constant below. The first two negation bits go into the next row's free
  // low bits, the last is returned.
  function automatic product_t booth_rows(input logic [8:0] coefficient,
                                          input logic [4:0] level,
                                          input logic negate,
                                          output logic last_negative);
    product_t rows;
    logic [9:0] single;
    logic [9:0] double;
    logic [9:0] magnitude;
    logic [9:0] value;
    logic [6:0] bits;
    logic [2:0] window;
    logic one;
    logic two;
    logic negative;
    logic carry_in;
    rows = '0;
    single = {coefficient[8], coefficient};
    double = {coefficient, 1'b0};
    bits = {level[4], level, 1'b0};
    carry_in = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = bits[2 * digit +: 3];
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative = window[2] ^ negate;
      magnitude = one ? single : (two ? double : '0);
      value = negative ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~value[9], value[8:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = carry_in;
      end
      carry_in = negative;
    end
    last_negative = carry_in;
    return rows;
  endfunction

  // minus the top weight of every row of every product
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(2 * CANCEL_TAPS) << (9 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // tap products with the tentative levels, cycle 1
  function automatic pair_t products(input logic [CANCEL_TAPS-1:0][17:0] coefficient,
                                     input logic [CANCEL_TAPS-1:0][9:0] level,
                                     input logic quadrature);
    rows_t rows;
    product_t product;
    logic [2 * CANCEL_TAPS - 1:0] last;
    logic [3:0] count;
    rows = '0;
    for (int index = 0; index < CANCEL_TAPS; index++) begin
      if (quadrature) begin
        product = booth_rows(coefficient[index][17:9], level[index][4:0], 1'b0, last[2 * index]);
      end else begin
        product = booth_rows(coefficient[index][17:9], level[index][9:5], 1'b0, last[2 * index]);
      end
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows[2 * DIGITS * index + digit] = product[digit];
      end
      if (quadrature) begin
        product = booth_rows(coefficient[index][8:0], level[index][9:5], 1'b0, last[2 * index + 1]);
      end else begin
        product = booth_rows(coefficient[index][8:0], level[index][4:0], 1'b1, last[2 * index + 1]);
      end
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows[2 * DIGITS * index + DIGITS + digit] = product[digit];
      end
    end
    count = '0;
    for (int index = 0; index < 2 * CANCEL_TAPS; index++) begin
      count = count + 4'(last[index]);
    end
    rows[ROWS - 1] = SIGN_CONSTANT | (WIDTH'(count) << (2 * DIGITS - 2));
    return compress(rows);
  endfunction

  // subtraction and saturation, cycle 2; the products are in quarter sample steps
  function automatic logic [11:0] cancel(input logic [12:0] sample, input pair_t pair);
    logic [WIDTH-1:0] total;
    logic signed [WIDTH-3:0] shifted;
    total = {{(WIDTH - 15){sample[12]}}, sample, 2'b10} - pair[0] - pair[1];
    shifted = signed'(total[WIDTH-1:2]);
    if (shifted > 2047) begin
      return 12'h7FF;
    end
    if (shifted < -2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // forward path of each victim; taps 1 and 2 arrive rotated
  for (genvar victim = 0; victim < 4; victim++) begin : g_victim
    logic [CANCEL_TAPS-1:0][17:0] coefficient;
    pair_t                        pair_i_s1_q;
    pair_t                        pair_q_s1_q;
    logic [12:0]                  y_i_s1_q;
    logic [12:0]                  y_q_s1_q;
    logic [11:0]                  cancelled_i;
    logic [11:0]                  cancelled_q;
    logic [4:0]                   level_i;
    logic [4:0]                   level_q;
    logic [7:0]                   decision_byte;
    logic [11:0]                  z_i_s2_q;
    logic [11:0]                  z_q_s2_q;
    logic [9:0]                   level_s2_q;
    logic [7:0]                   decision_s2_q;

    for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_coefficient
      if (index == 1 || index == 2) begin : g_cross
        assign coefficient[index] = rotated_tap[victim][index];
      end else begin : g_same
        assign coefficient[index] = tap[victim][index];
      end
    end

    always_ff @(posedge clk_s1) begin
      pair_i_s1_q <= products(coefficient, aggressor_level[victim], 1'b0);
      pair_q_s1_q <= products(coefficient, aggressor_level[victim], 1'b1);
      y_i_s1_q <= y_i[victim];
      y_q_s1_q <= y_q[victim];
    end

    assign cancelled_i = cancel(y_i_s1_q, pair_i_s1_q);
    assign cancelled_q = cancel(y_q_s1_q, pair_q_s1_q);

    qam_slicer u_final_slicer (
      .qam_order (qam_order),
      .sample_i  (cancelled_i),
      .sample_q  (cancelled_q),
      .level_i   (level_i),
      .level_q   (level_q),
      .decision  (decision_byte)
    );

    always_ff @(posedge clk_s2) begin
      z_i_s2_q <= cancelled_i;
      z_q_s2_q <= cancelled_q;
      level_s2_q <= {level_i, level_q};
      decision_s2_q <= decision_byte;
    end

    assign z_i[victim] = z_i_s2_q;
    assign z_q[victim] = z_q_s2_q;
    assign final_level[victim] = level_s2_q;
    assign final_decision[victim] = decision_s2_q;
  end

  // LMS error of the symbol's victim against its final decision, cycle 3
  logic signed [10:0] error_i_s3_q;
  logic signed [10:0] error_q_s3_q;
  logic [9:0]         aggressor_s3_q;

  always_ff @(posedge clk_lms_s3) begin
    error_i_s3_q <= 11'(z_i[lms_victim] - {final_level[lms_victim][9:5], 7'b0});
    error_q_s3_q <= 11'(z_q[lms_victim] - {final_level[lms_victim][4:0], 7'b0});
    aggressor_s3_q <= lms_aggressor;
  end

  // Rotate the error back by the coarse phasor for a cross-path tap, cycle 4.
  // A same-path tap takes eight times the error, the coarse phasor's scale.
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
    if (lms_victim_s3[1]) begin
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
  logic [3:0][CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_i;
  logic [3:0][CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_q;
  logic signed [4:0]  aggressor_i;
  logic signed [4:0]  aggressor_q;
  logic signed [19:0] gradient_i_s5_q;
  logic signed [19:0] gradient_q_s5_q;
  logic [ACC_BITS-1:0] acc_i_s5_q;
  logic [ACC_BITS-1:0] acc_q_s5_q;

  assign aggressor_i = signed'(aggressor_s4_q[9:5]);
  assign aggressor_q = signed'(aggressor_s4_q[4:0]);

  // The tap is read a cycle ahead of its update. The update of the previous
  // LMS symbol lands at the same edge, but always on another victim's tap.
  always_ff @(posedge clk_lms_s5) begin
    gradient_i_s5_q <= 20'(error_i_s4_q * aggressor_i + error_q_s4_q * aggressor_q);
    gradient_q_s5_q <= 20'(error_q_s4_q * aggressor_i - error_i_s4_q * aggressor_q);
    acc_i_s5_q <= acc_i[lms_victim_s4][lms_slot_s4];
    acc_q_s5_q <= acc_q[lms_victim_s4][lms_slot_s4];
  end

  // update of the tap with a rounded shift, cycle 6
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

  logic [ACC_BITS-1:0] updated_i;
  logic [ACC_BITS-1:0] updated_q;

  assign updated_i = update(acc_i_s5_q, gradient_i_s5_q, lms_step);
  assign updated_q = update(acc_q_s5_q, gradient_q_s5_q, lms_step);

  // Each tap register has its own gated clock, so only the updated tap loads.
  for (genvar victim = 0; victim < 4; victim++) begin : g_victim_taps
    for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_tap
      logic [ACC_BITS-1:0] acc_i_q;
      logic [ACC_BITS-1:0] acc_q_q;

      always_ff @(posedge clk_tap[victim][index] or negedge rst_n) begin
        if (!rst_n) begin
          acc_i_q <= '0;
          acc_q_q <= '0;
        end else begin
          acc_i_q <= updated_i;
          acc_q_q <= updated_q;
        end
      end

      assign acc_i[victim][index] = acc_i_q;
      assign acc_q[victim][index] = acc_q_q;
      assign tap[victim][index] = {acc_i_q[ACC_BITS-1:TAP_FRACTION], acc_q_q[ACC_BITS-1:TAP_FRACTION]};
    end
  end

endmodule
