// Complex rotation by a cosine and sine pair

module derotator #(
  parameter int IN_BITS = 12,
  parameter int PHASOR_BITS = 12,
  parameter int OUT_BITS = 13,
  parameter int OUT_SHIFT = 10,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                clk_s8,
  input  logic                clk_s0,
  input  logic [IN_BITS-1:0]  in_i,
  input  logic [IN_BITS-1:0]  in_q,
  input  logic [PHASOR_BITS-1:0] cosine,
  input  logic [PHASOR_BITS-1:0] sine,
  output logic [OUT_BITS-1:0] out_i,
  output logic [OUT_BITS-1:0] out_q,
  output logic [OUT_BITS-1:0] out_i_s0_q,
  output logic [OUT_BITS-1:0] out_q_s0_q
);

  // Each output is the sum of two products. The products' radix-4 Booth rows
  // and one constant row go through a 3:2 tree to a carry-save pair in
  // cycle 8. Cycle 9 adds the pair, shifts and saturates.
  localparam int WIDTH = IN_BITS + PHASOR_BITS + 1;
  localparam int DIGITS = PHASOR_BITS / 2;
  localparam int ROWS = 2 * DIGITS + 1;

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

  // Booth rows of multiplicand times multiplier, negated when asked. A row
  // keeps only its IN_BITS + 1 bits with the top bit inverted; the sign
  // extension this saves is the constant below. Each row's negation bit is
  // placed in the free low bits of the next row, and the last row's bit is
  // returned for the constant row.
  function automatic rows_t booth_rows(input logic [IN_BITS-1:0] multiplicand,
                                       input logic [PHASOR_BITS-1:0] multiplier,
                                       input logic negate,
                                       output logic last_negative);
    rows_t rows;
    logic [IN_BITS:0] single;
    logic [IN_BITS:0] double;
    logic [IN_BITS:0] magnitude;
    logic [IN_BITS:0] value;
    logic [PHASOR_BITS:0] bits;
    logic [2:0] window;
    logic one;
    logic two;
    logic negative;
    logic carry_in;
    rows = '0;
    single = {multiplicand[IN_BITS-1], multiplicand};
    double = {multiplicand, 1'b0};
    bits = {multiplier, 1'b0};
    carry_in = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = bits[2 * digit +: 3];
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative = window[2] ^ negate;
      magnitude = one ? single : (two ? double : '0);
      value = negative ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~value[IN_BITS], value[IN_BITS-1:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = carry_in;
      end
      carry_in = negative;
    end
    last_negative = carry_in;
    return rows;
  endfunction

  // minus the top weight of every row of both products
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(2) << (IN_BITS + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // partial products and compression, cycle 8
  rows_t rows_i;
  rows_t rows_q;
  rows_t cosine_rows_i;
  rows_t sine_rows_i;
  rows_t cosine_rows_q;
  rows_t sine_rows_q;
  logic last_cosine_i;
  logic last_sine_i;
  logic last_cosine_q;
  logic last_sine_q;
  pair_t pair_i;
  pair_t pair_q;

  always_comb begin
    cosine_rows_i = booth_rows(in_i, cosine, 1'b0, last_cosine_i);
    sine_rows_i = booth_rows(in_q, sine, CONJUGATE, last_sine_i);
    cosine_rows_q = booth_rows(in_q, cosine, 1'b0, last_cosine_q);
    sine_rows_q = booth_rows(in_i, sine, !CONJUGATE, last_sine_q);
  end

  // The constant row also takes the rounding half and the last rows'
  // negation bits, which all lie below the constant's lowest one.
  always_comb begin
    rows_i = '0;
    rows_q = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_i[digit] = cosine_rows_i[digit];
      rows_i[DIGITS + digit] = sine_rows_i[digit];
      rows_q[digit] = cosine_rows_q[digit];
      rows_q[DIGITS + digit] = sine_rows_q[digit];
    end
    rows_i[ROWS - 1] = SIGN_CONSTANT | ((WIDTH'(1) << (OUT_SHIFT - 1)) + (WIDTH'(last_cosine_i) << (2 * DIGITS - 2))
                                        + (WIDTH'(last_sine_i) << (2 * DIGITS - 2)));
    rows_q[ROWS - 1] = SIGN_CONSTANT | ((WIDTH'(1) << (OUT_SHIFT - 1)) + (WIDTH'(last_cosine_q) << (2 * DIGITS - 2))
                                        + (WIDTH'(last_sine_q) << (2 * DIGITS - 2)));
  end

  assign pair_i = compress(rows_i);
  assign pair_q = compress(rows_q);

  pair_t pair_i_s8_q;
  pair_t pair_q_s8_q;

  always_ff @(posedge clk_s8) begin
    pair_i_s8_q <= pair_i;
    pair_q_s8_q <= pair_q;
  end

  // final add, shift and saturation, cycle 9
  function automatic logic [OUT_BITS-1:0] finish(input pair_t pair);
    logic [WIDTH-1:0] total;
    logic signed [WIDTH-OUT_SHIFT-1:0] shifted;
    logic signed [WIDTH-OUT_SHIFT-1:0] high;
    logic signed [WIDTH-OUT_SHIFT-1:0] low;
    total = pair[0] + pair[1];
    shifted = signed'(total[WIDTH-1:OUT_SHIFT]);
    high = (WIDTH-OUT_SHIFT)'((1 << (OUT_BITS - 1)) - 1);
    low = -high - 1;
    if (shifted > high) begin
      return high[OUT_BITS-1:0];
    end
    if (shifted < low) begin
      return low[OUT_BITS-1:0];
    end
    return shifted[OUT_BITS-1:0];
  endfunction

  assign out_i = finish(pair_i_s8_q);
  assign out_q = finish(pair_q_s8_q);

  always_ff @(posedge clk_s0) begin
    out_i_s0_q <= out_i;
    out_q_s0_q <= out_q;
  end

endmodule
