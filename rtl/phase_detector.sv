// Phase detector of one stream

module phase_detector (
  input  logic        clk_s3,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic [9:0]  level,
  input  logic [15:0] pilot,
  input  logic [1:0]  use_pilot,
  output logic [17:0] detect_s3_q
);

  localparam int WIDTH = 18;

  typedef logic [WIDTH-1:0] vector_t;

  // Radix-4 Booth rows of an 8-bit signed multiplier. A negative row is
  // inverted in place and its +1 is collected in the fifth vector.
  function automatic logic [4:0][WIDTH-1:0] booth_rows(input logic [8:0] multiplicand,
                                                        input logic [7:0] multiplier);
    logic [8:0]            extended;
    logic [2:0]            digit;
    vector_t               magnitude;
    vector_t               correction;
    logic [4:0][WIDTH-1:0] rows;

    extended = {multiplier, 1'b0};
    correction = '0;
    for (int row = 0; row < 4; row++) begin
      digit = extended[2 * row +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = WIDTH'(signed'(multiplicand));
        3'b011, 3'b100: magnitude = WIDTH'(signed'(multiplicand)) << 1;
        default: magnitude = '0;
      endcase
      rows[row] = (magnitude ^ {WIDTH{digit[2]}}) << (2 * row);
      correction[2 * row] = digit[2];
    end
    rows[4] = correction;
    return rows;
  endfunction

  // reduce ten rows to a sum and carry pair
  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [9:0][WIDTH-1:0] rows);
    logic [9:0][WIDTH-1:0] work;
    logic [9:0][WIDTH-1:0] next;
    int                    count;
    int                    out;

    work = rows;
    count = 10;
    for (int level_index = 0; level_index < 5; level_index++) begin
      next = '0;
      out = 0;
      for (int group = 0; group < 3; group++) begin
        if (3 * group + 2 < count) begin
          next[out] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
          next[out + 1] = ((work[3 * group] & work[3 * group + 1]) | (work[3 * group] & work[3 * group + 2])
                           | (work[3 * group + 1] & work[3 * group + 2])) << 1;
          out += 2;
        end
      end
      for (int rest = 3 * (count / 3); rest < count; rest++) begin
        next[out] = work[rest];
        out += 1;
      end
      work = next;
      count = out;
    end
    return work[1:0];
  endfunction

  // Write the final add as a Sklansky parallel prefix, because ABC keeps a
  // ripple carry chain as a long chain of two-input gates.
  function automatic vector_t prefix_add(input vector_t first, input vector_t second);
    vector_t carry_generate;
    vector_t carry_propagate;

    carry_generate = first & second;
    carry_propagate = first ^ second;
    for (int span = 1; span < WIDTH; span *= 2) begin
      for (int position = 0; position < WIDTH; position++) begin
        if ((position & span) != 0) begin
          carry_generate[position] = carry_generate[position]
                                     | (carry_propagate[position] & carry_generate[(position / span) * span - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[(position / span) * span - 1];
        end
      end
    end
    return first ^ second ^ {carry_generate[WIDTH-2:0], 1'b0};
  endfunction

  // The sample keeps its top 8 bits and a one below them, the middle of the
  // step that the dropped bits cover, so the product is not biased. That value
  // is odd, so its negative is its bitwise inverse with the one kept.
  logic [8:0] coarse_q;
  logic [8:0] coarse_i_negated;

  assign coarse_q = {z_q[11:4], 1'b1};
  assign coarse_i_negated = {~z_i[11:4], 1'b1};

  // select the reference
  logic [7:0] reference_i;
  logic [7:0] reference_q;

  assign reference_i = use_pilot[1] ? pilot[15:8] : {level[9:5], 3'b000};
  assign reference_q = use_pilot[0] ? pilot[7:0] : {level[4:0], 3'b000};

  // Im(z conj(r))
  logic [1:0][WIDTH-1:0] detect_pair;

  assign detect_pair = carry_save({booth_rows(coarse_q, reference_i), booth_rows(coarse_i_negated, reference_q)});

  always_ff @(posedge clk_s3) begin
    detect_s3_q <= prefix_add(detect_pair[0], detect_pair[1]);
  end

endmodule
