// Carry-save reduction of a set of rows

module carry_save #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int tree_levels(input int count_in);
    int count;
    int levels;
    count = count_in;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);
  localparam int SLOTS = (ROWS > 2) ? ROWS : 2;

  // Row r sits in bits r * WIDTH and up. Each level adds the rows in groups
  // of three with full adders and passes the rest down.
  logic [SLOTS*WIDTH-1:0] work;
  logic [SLOTS*WIDTH-1:0] next;

  always_comb begin
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    int count;
    int groups;
    work = '0;
    work[ROWS*WIDTH-1:0] = rows;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < SLOTS / 3; group++) begin
        if (group < groups) begin
          first = work[3 * group * WIDTH +: WIDTH];
          second = work[(3 * group + 1) * WIDTH +: WIDTH];
          third = work[(3 * group + 2) * WIDTH +: WIDTH];
          next[2 * group * WIDTH +: WIDTH] = first ^ second ^ third;
          next[(2 * group + 1) * WIDTH +: WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int row = 0; row < SLOTS; row++) begin
        if (row >= 3 * groups && row < count) begin
          next[(row - groups) * WIDTH +: WIDTH] = work[row * WIDTH +: WIDTH];
        end
      end
      work = next;
      count = 2 * groups + count % 3;
    end
  end

  assign sum = work[WIDTH-1:0];
  assign carry = work[2*WIDTH-1:WIDTH];

endmodule
