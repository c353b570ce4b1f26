// Phase detector of one stream

module phase_detector (
  input  logic        clk_s3,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic [9:0]  level,
  input  logic [15:0] pilot,
  input  logic        use_pilot,
  output logic [17:0] detect_s3_q
);

  // The reference is the pilot or the decision level, both in units of 16
  // samples. The sample keeps its top 8 bits and a one below them, the
  // middle of the step that the dropped bits cover, so the product is not
  // biased.
  logic signed [7:0]  reference_i;
  logic signed [7:0]  reference_q;
  logic signed [8:0]  coarse_i;
  logic signed [8:0]  coarse_q;
  logic signed [17:0] detect;

  assign reference_i = use_pilot ? signed'(pilot[15:8]) : signed'({level[9:5], 3'b000});
  assign reference_q = use_pilot ? signed'(pilot[7:0]) : signed'({level[4:0], 3'b000});
  assign coarse_i = signed'({z_i[11:4], 1'b1});
  assign coarse_q = signed'({z_q[11:4], 1'b1});

  // Im(z conj(r))
  assign detect = 18'(coarse_q * reference_i - coarse_i * reference_q);

  always_ff @(posedge clk_s3) begin
    detect_s3_q <= detect;
  end

endmodule
