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
  output logic [3:0][9:0]                   detector_level,
  output logic [3:0][7:0]                   final_decision,

  // LMS, one tap of one victim per LMS symbol
  input  logic [1:0]                        lms_victim,
  input  logic [9:0]                        lms_reference,
  input  logic [9:0]                        lms_aggressor,
  input  logic                              lms_cross,
  input  logic [3:0]                        lms_cross_s3,
  input  logic [1:0]                        lms_victim_s4,
  input  logic [1:0]                        lms_slot_s4,
  input  logic [1:0][3:0]                   coarse_cos,
  input  logic [1:0][3:0]                   coarse_sin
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

  // Rows and pairs are flat vectors, row r in bits r * WIDTH and up.
  // reduce the rows to a carry-save pair with full adders
  function automatic logic [2*WIDTH-1:0] compress(input logic [ROWS*WIDTH-1:0] rows_in);
    logic [ROWS*WIDTH-1:0] rows;
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    int count;
    int groups;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          first = rows[3 * group * WIDTH +: WIDTH];
          second = rows[(3 * group + 1) * WIDTH +: WIDTH];
          third = rows[(3 * group + 2) * WIDTH +: WIDTH];
          next[2 * group * WIDTH +: WIDTH] = first ^ second ^ third;
          next[(2 * group + 1) * WIDTH +: WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * groups && row < count) begin
          next[(row - groups) * WIDTH +: WIDTH] = rows[row * WIDTH +: WIDTH];
        end
      end
      rows = next;
      count = 2 * groups + count % 3;
    end
    return rows[2*WIDTH-1:0];
  endfunction

  // Booth rows of a tap coefficient times a 5-bit level. A row keeps its 10
  // bits with the top bit inverted, and the sign extension this saves is the
  // constant below. The first two negation bits go into the next row's free
  // low bits. The last, the level's sign, is counted into the constant row.
  function automatic logic [DIGITS*WIDTH-1:0] booth_rows(input logic [8:0] coefficient,
                                                          input logic [4:0] level,
                                                          input logic negate);
    logic [DIGITS*WIDTH-1:0] rows;
    logic [WIDTH-1:0] row;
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
      row = WIDTH'({~value[9], value[8:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = carry_in;
      end
      rows[digit * WIDTH +: WIDTH] = row;
      carry_in = negative;
    end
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

  // Tap products with the tentative levels, cycle 1. Taps and levels are
  // flat: tap t in bits 18 t and up (I above Q), level t in bits 10 t and up.
  function automatic logic [2*WIDTH-1:0] products(input logic [CANCEL_TAPS*18-1:0] coefficient,
                                                  input logic [CANCEL_TAPS*10-1:0] level,
                                                  input logic quadrature);
    logic [ROWS*WIDTH-1:0] rows;
    logic [8:0] coefficient_i;
    logic [8:0] coefficient_q;
    logic [4:0] level_i;
    logic [4:0] level_q;
    logic [2 * CANCEL_TAPS - 1:0] last;
    logic [3:0] count;
    rows = '0;
    for (int index = 0; index < CANCEL_TAPS; index++) begin
      coefficient_i = coefficient[18 * index + 9 +: 9];
      coefficient_q = coefficient[18 * index +: 9];
      level_i = level[10 * index + 5 +: 5];
      level_q = level[10 * index +: 5];
      if (quadrature) begin
        rows[2 * DIGITS * index * WIDTH +: DIGITS * WIDTH] = booth_rows(coefficient_i, level_q, 1'b0);
        rows[(2 * index + 1) * DIGITS * WIDTH +: DIGITS * WIDTH] = booth_rows(coefficient_q, level_i, 1'b0);
        last[2 * index] = level_q[4];
        last[2 * index + 1] = level_i[4];
      end else begin
        rows[2 * DIGITS * index * WIDTH +: DIGITS * WIDTH] = booth_rows(coefficient_i, level_i, 1'b0);
        rows[(2 * index + 1) * DIGITS * WIDTH +: DIGITS * WIDTH] = booth_rows(coefficient_q, level_q, 1'b1);
        last[2 * index] = level_i[4];
        last[2 * index + 1] = ~level_q[4];
      end
    end
    count = '0;
    for (int index = 0; index < 2 * CANCEL_TAPS; index++) begin
      count = count + 4'(last[index]);
    end
    rows[(ROWS - 1) * WIDTH +: WIDTH] = SIGN_CONSTANT | (WIDTH'(count) << (2 * DIGITS - 2));
    return compress(rows);
  endfunction

  // subtraction and saturation, cycle 2; the products are in quarter sample steps
  // 4 y + 2 - S is added as (4 y + 2) + ~sum + ~carry + 2. The one carry-save
  // level leaves the low bit of its carry row free for one of the two ones,
  // and the adder's carry input takes the other.
  function automatic logic [11:0] saturate(input logic [WIDTH-1:0] total);
    logic high;
    logic low;
    high = ~total[WIDTH-1] & (|total[WIDTH-2:13]);
    low = total[WIDTH-1] & ~(&total[WIDTH-2:13]);
    if (high) begin
      return 12'h7FF;
    end
    if (low) begin
      return 12'h800;
    end
    return total[13:2];
  endfunction

  // forward path of each victim; taps 1 and 2 arrive rotated
  for (genvar victim = 0; victim < 4; victim++) begin : g_victim
    logic [CANCEL_TAPS*18-1:0]    coefficient;
    logic [2*WIDTH-1:0]           pair_i_s1_q;
    logic [2*WIDTH-1:0]           pair_q_s1_q;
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
    logic [9:0]                   detector_level_s2_q;
    logic [7:0]                   decision_s2_q;

    for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_coefficient
      if (index == 1 || index == 2) begin : g_cross
        assign coefficient[18 * index +: 18] = rotated_tap[victim][index];
      end else begin : g_same
        assign coefficient[18 * index +: 18] = tap[victim][index];
      end
    end

    always_ff @(posedge clk_s1) begin
      pair_i_s1_q <= products(coefficient, aggressor_level[victim], 1'b0);
      pair_q_s1_q <= products(coefficient, aggressor_level[victim], 1'b1);
      y_i_s1_q <= y_i[victim];
      y_q_s1_q <= y_q[victim];
    end

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [12:0]        sample;
      logic [2*WIDTH-1:0] pair;
      logic [WIDTH-1:0]   row_sum;
      logic [WIDTH-1:0]   row_carry;
      logic [WIDTH-1:0]   total;

      assign sample = (axis == 0) ? y_i_s1_q : y_q_s1_q;
      assign pair = (axis == 0) ? pair_i_s1_q : pair_q_s1_q;

      carry_save #(
        .WIDTH (WIDTH),
        .ROWS  (3)
      ) u_rows (
        .rows  ({{{(WIDTH - 15){sample[12]}}, sample, 2'b10}, ~pair[WIDTH-1:0], ~pair[2*WIDTH-1:WIDTH]}),
        .sum   (row_sum),
        .carry (row_carry)
      );

      prefix_adder #(
        .WIDTH (WIDTH)
      ) u_adder (
        .first    (row_sum),
        .second   ({row_carry[WIDTH-1:1], 1'b1}),
        .carry_in (1'b1),
        .sum      (total)
      );

      if (axis == 0) begin : g_i
        assign cancelled_i = saturate(total);
      end else begin : g_q
        assign cancelled_q = saturate(total);
      end
    end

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

    // Keep a copy of the level for the detector, because the level register
    // also serves the LMS error and the aggressor selects. Synthesis would
    // merge the two flops without the keep.
    (* keep *)
    always_ff @(posedge clk_s2) begin
      detector_level_s2_q <= {level_i, level_q};
    end

    assign z_i[victim] = z_i_s2_q;
    assign z_q[victim] = z_q_s2_q;
    assign final_level[victim] = level_s2_q;
    assign detector_level[victim] = detector_level_s2_q;
    assign final_decision[victim] = decision_s2_q;
  end

  // LMS error of the symbol's victim against its reference, cycle 3. It is
  // clipped to the range of a decision error, half the level spacing of the
  // QAM order (128 at 256-QAM, 1024 at QPSK). Against a pilot it can reach the
  // size of the constellation while the phase is far off.
  function automatic logic [10:0] clip_error(input logic [11:0] sample, input logic [4:0] level,
                                             input logic [1:0] order);
    logic signed [12:0] difference;
    logic signed [12:0] bound;
    difference = 13'(signed'(sample)) - 13'(signed'({level, 7'b0}));
    bound = 13'sd128 <<< (2'd3 - order);
    if (difference >= bound) begin
      return 11'(bound - 13'sd1);
    end
    if (difference < -bound) begin
      return 11'(-bound);
    end
    return difference[10:0];
  endfunction

  logic [11:0] victim_z_i;
  logic [11:0] victim_z_q;
  logic [10:0] error_i;
  logic [10:0] error_q;
  logic [9:0]  aggressor_s3_q;

  assign victim_z_i = z_i[lms_victim];
  assign victim_z_q = z_q[lms_victim];
  assign error_i = clip_error(victim_z_i, lms_reference[9:5], qam_order);
  assign error_q = clip_error(victim_z_q, lms_reference[4:0], qam_order);

  // Hold the error terms of cycle 4 for each output axis: its own error for
  // the cosine product and the other axis's error, negated by the victim's
  // path, for the sine product, both zero for a same-path tap, and its own
  // error for eight times the error of a same-path tap. A path-B victim takes
  // e (C + jS) and a path-A victim e (C - jS), so the sine term of Q is
  // negated for path B and that of I for path A.
  logic [10:0] own_i_s3_q;
  logic [10:0] own_q_s3_q;
  logic [11:0] other_i_s3_q;
  logic [11:0] other_q_s3_q;
  logic [10:0] same_i_s3_q;
  logic [10:0] same_q_s3_q;
  logic [11:0] error_i_wide;
  logic [11:0] error_q_wide;

  assign error_i_wide = 12'(signed'(error_i));
  assign error_q_wide = 12'(signed'(error_q));

  always_ff @(posedge clk_lms_s3) begin
    own_i_s3_q <= lms_cross ? error_i : '0;
    own_q_s3_q <= lms_cross ? error_q : '0;
    other_i_s3_q <= lms_cross ? (lms_victim[1] ? error_q_wide : -error_q_wide) : '0;
    other_q_s3_q <= lms_cross ? (lms_victim[1] ? -error_i_wide : error_i_wide) : '0;
    same_i_s3_q <= lms_cross ? '0 : error_i;
    same_q_s3_q <= lms_cross ? '0 : error_q;
    aggressor_s3_q <= lms_aggressor;
  end

  // Rotate the error back by the coarse phasor, cycle 4. Each phasor bit
  // gates one shifted row of its error term. The sign bit's row takes the
  // inverted term, and its +1 at weight 8 goes into the free low bits: the
  // cosine's into bit 3 of the same-path row, which is free for a cross-path
  // tap, and the sine's as bit 2 of both sign rows.
  function automatic logic [9*16-1:0] turned_rows(input logic [3:0] cosine,
                                                  input logic [3:0] sine,
                                                  input logic cross_cosine,
                                                  input logic cross_sine,
                                                  input logic [10:0] own,
                                                  input logic [11:0] other,
                                                  input logic [10:0] same);
    logic [8:0][15:0] rows;
    logic [15:0]      own_wide;
    logic [15:0]      other_wide;
    logic             cosine_sign;
    logic             sine_sign;
    own_wide = 16'(signed'(own));
    other_wide = 16'(signed'(other));
    cosine_sign = cosine[3] & cross_cosine;
    sine_sign = sine[3] & cross_sine;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      rows[bit_index] = {16{cosine[bit_index]}} & (own_wide << bit_index);
      rows[4 + bit_index] = {16{sine[bit_index]}} & (other_wide << bit_index);
    end
    rows[3] = {16{cosine_sign}} & (~own_wide << 3);
    rows[3][2] = sine_sign;
    rows[7] = {16{sine_sign}} & (~other_wide << 3);
    rows[7][2] = sine_sign;
    rows[8] = 16'(signed'(same)) << 3;
    rows[8][3] = same[0] | cosine_sign;
    return {rows[8], rows[7], rows[3], rows[2], rows[6], rows[5], rows[1], rows[4], rows[0]};
  endfunction

  logic [9*16-1:0]    turned_rows_i;
  logic [9*16-1:0]    turned_rows_q;
  logic [15:0]        turned_sum_i;
  logic [15:0]        turned_carry_i;
  logic [15:0]        turned_sum_q;
  logic [15:0]        turned_carry_q;
  logic [15:0]        turned_i;
  logic [15:0]        turned_q;
  logic signed [15:0] error_i_s4_q;
  logic signed [15:0] error_q_s4_q;

  // Each axis takes its own copy of the phasor and of the cross-path flag.
  assign turned_rows_i = turned_rows(coarse_cos[0], coarse_sin[0], lms_cross_s3[0], lms_cross_s3[1],
                                     own_i_s3_q, other_i_s3_q, same_i_s3_q);
  assign turned_rows_q = turned_rows(coarse_cos[1], coarse_sin[1], lms_cross_s3[2], lms_cross_s3[3],
                                     own_q_s3_q, other_q_s3_q, same_q_s3_q);

  carry_save #(
    .WIDTH (16),
    .ROWS  (9)
  ) u_turned_i_rows (
    .rows  (turned_rows_i),
    .sum   (turned_sum_i),
    .carry (turned_carry_i)
  );

  carry_save #(
    .WIDTH (16),
    .ROWS  (9)
  ) u_turned_q_rows (
    .rows  (turned_rows_q),
    .sum   (turned_sum_q),
    .carry (turned_carry_q)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_turned_i_adder (
    .first    (turned_sum_i),
    .second   (turned_carry_i),
    .carry_in (1'b0),
    .sum      (turned_i)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_turned_q_adder (
    .first    (turned_sum_q),
    .second   (turned_carry_q),
    .carry_in (1'b0),
    .sum      (turned_q)
  );

  always_ff @(posedge clk_lms_s4) begin
    error_i_s4_q <= turned_i;
    error_q_s4_q <= turned_q;
  end

  // Booth digits of the conjugate aggressor level, one, two and negative for
  // each of three digits, so that cycle 5 starts from the row selects. The
  // quadrature gradient takes minus the Q level, whose digits are kept apart.
  function automatic logic [8:0] booth_digits(input logic [4:0] level, input logic negate);
    logic [8:0] digits;
    logic [6:0] bits;
    logic [2:0] window;
    bits = {level[4], level, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      window = bits[2 * digit +: 3];
      digits[3 * digit] = window[1] ^ window[0];
      digits[3 * digit + 1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      digits[3 * digit + 2] = window[2] ^ negate;
    end
    return digits;
  endfunction

  // Each of the four products takes its own copies of the digits, one for
  // the low and one for the high half of its rows, so that no select drives
  // more than ten row bits. The copies are kept apart, since synthesis merges
  // flip-flops with equal inputs back into one.
  logic [3:0][1:0][8:0] digits_s4_q;
  logic [3:0][8:0]      digits_next;

  assign digits_next[0] = booth_digits(aggressor_s3_q[9:5], 1'b0);
  assign digits_next[1] = booth_digits(aggressor_s3_q[4:0], 1'b0);
  assign digits_next[2] = booth_digits(aggressor_s3_q[9:5], 1'b0);
  assign digits_next[3] = booth_digits(aggressor_s3_q[4:0], 1'b1);

  for (genvar product = 0; product < 4; product++) begin : g_digits
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge clk_lms_s4) begin
        digits_s4_q[product][half] <= digits_next[product];
      end
    end
  end

  // gradient, error times the conjugate aggressor level, cycle 5
  logic [3:0][CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_i;
  logic [3:0][CANCEL_TAPS-1:0][ACC_BITS-1:0] acc_q;
  logic [CANCEL_TAPS-1:0][ACC_BITS-1:0]      victim_acc_i;
  logic [CANCEL_TAPS-1:0][ACC_BITS-1:0]      victim_acc_q;
  logic signed [19:0]                        gradient_i;
  logic signed [19:0]                        gradient_q;
  logic signed [19:0]                        gradient_i_s5_q;
  logic signed [19:0]                        gradient_q_s5_q;
  logic [ACC_BITS-1:0]                       acc_i_s5_q;
  logic [ACC_BITS-1:0]                       acc_q_s5_q;

  assign victim_acc_i = acc_i[lms_victim_s4];
  assign victim_acc_q = acc_q[lms_victim_s4];

  // Three Booth rows of a product, each a full 20-bit row, and the +1 of each
  // inverted row in a separate correction row. The low ten bits of every row
  // take the first copy of the digits, the high ten bits the second.
  function automatic logic [19:0] booth_row(input logic signed [15:0] error, input logic [8:0] digits,
                                            input int digit);
    logic [19:0] single;
    logic [19:0] magnitude;
    single = 20'(error);
    if (digits[3 * digit]) begin
      magnitude = single;
    end else if (digits[3 * digit + 1]) begin
      magnitude = single << 1;
    end else begin
      magnitude = '0;
    end
    return (digits[3 * digit + 2] ? ~magnitude : magnitude) << (2 * digit);
  endfunction

  function automatic logic [4*20-1:0] gradient_rows(input logic signed [15:0] error,
                                                    input logic [1:0][8:0] digits);
    logic [4*20-1:0] rows;
    logic [19:0]     low;
    logic [19:0]     high;
    logic [19:0]     correction;
    correction = '0;
    for (int digit = 0; digit < 3; digit++) begin
      low = booth_row(error, digits[0], digit);
      high = booth_row(error, digits[1], digit);
      rows[digit * 20 +: 20] = {high[19:10], low[9:0]};
      correction[2 * digit] = digits[0][3 * digit + 2];
    end
    rows[3 * 20 +: 20] = correction;
    return rows;
  endfunction

  logic [7:0][19:0] rows_i;
  logic [7:0][19:0] rows_q;
  logic [19:0]      sum_i;
  logic [19:0]      carry_i;
  logic [19:0]      sum_q;
  logic [19:0]      carry_q;

  assign rows_i = {gradient_rows(error_i_s4_q, digits_s4_q[0]), gradient_rows(error_q_s4_q, digits_s4_q[1])};
  assign rows_q = {gradient_rows(error_q_s4_q, digits_s4_q[2]), gradient_rows(error_i_s4_q, digits_s4_q[3])};

  carry_save #(
    .WIDTH (20),
    .ROWS  (8)
  ) u_gradient_i_rows (
    .rows  (rows_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  carry_save #(
    .WIDTH (20),
    .ROWS  (8)
  ) u_gradient_q_rows (
    .rows  (rows_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  prefix_adder #(
    .WIDTH (20)
  ) u_gradient_i_adder (
    .first    (sum_i),
    .second   (carry_i),
    .carry_in (1'b0),
    .sum      (gradient_i)
  );

  prefix_adder #(
    .WIDTH (20)
  ) u_gradient_q_adder (
    .first    (sum_q),
    .second   (carry_q),
    .carry_in (1'b0),
    .sum      (gradient_q)
  );

  // The tap is read a cycle ahead of its update. The update of the previous
  // LMS symbol lands at the same edge, but always on another victim's tap.
  always_ff @(posedge clk_lms_s5) begin
    gradient_i_s5_q <= gradient_i;
    gradient_q_s5_q <= gradient_q;
    acc_i_s5_q <= victim_acc_i[lms_slot_s4];
    acc_q_s5_q <= victim_acc_q[lms_slot_s4];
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
