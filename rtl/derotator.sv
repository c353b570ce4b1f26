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

  // Booth rows of multiplicand times multiplier, negated when asked. A row
  // keeps only its IN_BITS + 1 bits with the top bit inverted; the sign
  // extension this saves is the constant below. Each row's negation bit is
  // placed in the free low bits of the next row. The last row's bit, the
  // multiplier's sign, goes into the constant row.
  function automatic logic [DIGITS*WIDTH-1:0] booth_rows(input logic [IN_BITS-1:0] multiplicand,
                                                          input logic [PHASOR_BITS-1:0] multiplier,
                                                          input logic negate);
    logic [DIGITS*WIDTH-1:0] rows;
    logic [WIDTH-1:0] row;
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
      row = WIDTH'({~value[IN_BITS], value[IN_BITS-1:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = carry_in;
      end
      rows[digit * WIDTH +: WIDTH] = row;
      carry_in = negative;
    end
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
  logic [ROWS*WIDTH-1:0] rows_i;
  logic [ROWS*WIDTH-1:0] rows_q;
  logic [WIDTH-1:0]      constant_i;
  logic [WIDTH-1:0]      constant_q;
  logic                  last_cosine;
  logic                  last_sine_i;
  logic                  last_sine_q;
  logic [2*WIDTH-1:0]    pair_i_s8_q;
  logic [2*WIDTH-1:0]    pair_q_s8_q;

  // The constant row also takes the rounding half and the last rows'
  // negation bits, which all lie below the constant's lowest one.
  assign last_cosine = cosine[PHASOR_BITS-1];
  assign last_sine_i = sine[PHASOR_BITS-1] ^ CONJUGATE;
  assign last_sine_q = sine[PHASOR_BITS-1] ^ !CONJUGATE;
  assign constant_i = SIGN_CONSTANT | ((WIDTH'(1) << (OUT_SHIFT - 1)) + (WIDTH'(last_cosine) << (2 * DIGITS - 2))
                                       + (WIDTH'(last_sine_i) << (2 * DIGITS - 2)));
  assign constant_q = SIGN_CONSTANT | ((WIDTH'(1) << (OUT_SHIFT - 1)) + (WIDTH'(last_cosine) << (2 * DIGITS - 2))
                                       + (WIDTH'(last_sine_q) << (2 * DIGITS - 2)));
  assign rows_i = {constant_i, booth_rows(in_q, sine, CONJUGATE), booth_rows(in_i, cosine, 1'b0)};
  assign rows_q = {constant_q, booth_rows(in_i, sine, !CONJUGATE), booth_rows(in_q, cosine, 1'b0)};

  always_ff @(posedge clk_s8) begin
    pair_i_s8_q <= compress(rows_i);
    pair_q_s8_q <= compress(rows_q);
  end

  // final add, shift and saturation, cycle 9
  function automatic logic [OUT_BITS-1:0] finish(input logic [2*WIDTH-1:0] pair);
    logic [WIDTH-1:0] total;
    logic signed [WIDTH-OUT_SHIFT-1:0] shifted;
    logic signed [WIDTH-OUT_SHIFT-1:0] high;
    logic signed [WIDTH-OUT_SHIFT-1:0] low;
    total = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];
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
