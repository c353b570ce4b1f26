// Phase detector of one stream

module phase_detector (
  input  logic            clk_s3,
  input  logic [11:0]     z_i,
  input  logic [11:0]     z_q,
  input  logic [1:0][9:0] level,
  input  logic [15:0]     pilot,
  input  logic [7:0]      use_pilot,
  output logic [17:0]     detect_s3_q
);

  localparam int WIDTH = 18;

  typedef logic [WIDTH-1:0] vector_t;

  // one, two and negative of a radix-4 Booth digit
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    logic [2:0] digit;
    digit[0] = window[1] ^ window[0];
    digit[1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    digit[2] = window[2];
    return digit;
  endfunction

  // Booth row of one digit on an odd multiplicand. The negative of an odd
  // value is its bitwise inverse with the low one kept, so a negative row is
  // selected whole and needs no +1. A row keeps its 10 bits with the top bit
  // inverted, and the constant below stands for the sign extension that
  // this saves.
  function automatic logic [9:0] booth_row(input logic [8:0] multiplicand, input logic [2:0] digit);
    logic [9:0] single;
    logic [9:0] negated;
    logic [9:0] chosen;
    logic [9:0] magnitude;
    single = 10'(signed'(multiplicand));
    negated = 10'(signed'({~multiplicand[8:1], 1'b1}));
    chosen = digit[2] ? negated : single;
    if (digit[0]) begin
      magnitude = chosen;
    end else if (digit[1]) begin
      magnitude = chosen << 1;
    end else begin
      magnitude = '0;
    end
    return {~magnitude[9], magnitude[8:0]};
  endfunction

  // The four rows of one product. The digits of the pilot and of the level
  // are formed apart, and each row selects its digit with its own copy of
  // the select. The two halves of a row take the level from two registers
  // that hold the same value, so that their selects stay apart and no digit
  // drives more than five row bits.
  function automatic logic [4*WIDTH-1:0] product_rows(input logic [8:0] multiplicand,
                                                      input logic [7:0] pilot_part,
                                                      input logic [4:0] level_low,
                                                      input logic [4:0] level_high,
                                                      input logic [3:0] select);
    logic [8:0]         pilot_bits;
    logic [8:0]         low_bits;
    logic [8:0]         high_bits;
    logic [2:0]         pilot_digit;
    logic [9:0]         low_row;
    logic [9:0]         high_row;
    logic [4*WIDTH-1:0] rows;
    pilot_bits = {pilot_part, 1'b0};
    low_bits = {level_low, 4'b0000};
    high_bits = {level_high, 4'b0000};
    for (int row = 0; row < 4; row++) begin
      pilot_digit = booth_digit(pilot_bits[2 * row +: 3]);
      low_row = booth_row(multiplicand, select[row] ? pilot_digit : booth_digit(low_bits[2 * row +: 3]));
      high_row = booth_row(multiplicand, select[row] ? pilot_digit : booth_digit(high_bits[2 * row +: 3]));
      rows[row * WIDTH +: WIDTH] = WIDTH'({high_row[9:5], low_row[4:0]}) << (2 * row);
    end
    return rows;
  endfunction

  // minus the top weight of every row of both products
  function automatic vector_t sign_constant();
    vector_t total;
    total = '0;
    for (int row = 0; row < 4; row++) begin
      total = total - (WIDTH'(2) << (9 + 2 * row));
    end
    return total;
  endfunction

  localparam vector_t SIGN_CONSTANT = sign_constant();

  // The sample keeps its top 8 bits and a one below them, the middle of the
  // step that the dropped bits cover, so the product is not biased. That value
  // is odd, so its negative is its bitwise inverse with the one kept.
  logic [8:0] coarse_q;
  logic [8:0] coarse_i_negated;

  assign coarse_q = {z_q[11:4], 1'b1};
  assign coarse_i_negated = {~z_i[11:4], 1'b1};

  // The reference is the pilot or 8 times the decision level. Bits 7:4 of
  // the select serve the I axis and bits 3:0 the Q axis.
  // Im(z conj(r))
  logic [WIDTH-1:0] detect_sum;
  logic [WIDTH-1:0] detect_carry;
  logic [WIDTH-1:0] detect;

  carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (9)
  ) u_rows (
    .rows  ({SIGN_CONSTANT,
             product_rows(coarse_q, pilot[15:8], level[0][9:5], level[1][9:5], use_pilot[7:4]),
             product_rows(coarse_i_negated, pilot[7:0], level[0][4:0], level[1][4:0], use_pilot[3:0])}),
    .sum   (detect_sum),
    .carry (detect_carry)
  );

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .first    (detect_sum),
    .second   (detect_carry),
    .carry_in (1'b0),
    .sum      (detect)
  );

  always_ff @(posedge clk_s3) begin
    detect_s3_q <= detect;
  end

endmodule
