// Parallel prefix adder

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0] half_sum;

  // Sklansky prefix tree, because ABC keeps a ripple carry chain as a long
  // chain of two-input gates
  always_comb begin
    half_sum = first ^ second;
    carry_generate = (first & second) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
    carry_propagate = half_sum;
    for (int span = 1; span < WIDTH; span *= 2) begin
      for (int position = 0; position < WIDTH; position++) begin
        if ((position & span) != 0) begin
          carry_generate[position] = carry_generate[position]
                                     | (carry_propagate[position] & carry_generate[(position / span) * span - 1]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[(position / span) * span - 1];
        end
      end
    end
  end

  if (WIDTH > 1) begin : g_wide
    assign sum = half_sum ^ {carry_generate[WIDTH-2:0], carry_in};
  end else begin : g_narrow
    assign sum = half_sum ^ carry_in;
  end

endmodule
