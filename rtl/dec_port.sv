// Decoder output skid buffer

module dec_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic [127:0] dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         advance,
  output logic         advance_next,
  output logic         room_next
);

  logic [127:0] out_q;
  logic         out_valid_q;
  logic [127:0] skid_q;
  logic         skid_valid_q;
  logic         advance_q;

  logic         push;
  logic         pop;
  logic         out_load;
  logic         skid_load;
  logic         out_valid_d;
  logic         skid_valid_d;

  // accept a word while either entry is free
  assign push = in_valid & advance_q;
  assign pop = out_valid_q & dec_ready;

  // Keep dec_ready one OR gate from advance_next, because advance_next
  // gates the SRAM read strobes across the die. Both entries are full next
  // cycle only if the output word stays and the skid entry is or becomes full.
  assign room_next = ~out_valid_q | (~skid_valid_q & ~push);
  assign advance_next = dec_ready | room_next;

  // Load the output entry from the skid entry first, else from the input.
  // Each word enable drives 128 bits, so both are formed for the two levels
  // of dec_ready and dec_ready selects last.
  late_mux u_out_load (
    .select    (dec_ready),
    .when_high (push | (out_valid_q & skid_valid_q)),
    .when_low  (push & ~out_valid_q),
    .out       (out_load)
  );

  late_mux u_skid_load (
    .select    (dec_ready),
    .when_high (1'b0),
    .when_low  (push & out_valid_q),
    .out       (skid_load)
  );

  assign out_valid_d = push | skid_valid_q | (out_valid_q & ~dec_ready);
  assign skid_valid_d = skid_load | (skid_valid_q & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      advance_q <= 1'b1;
    end else begin
      out_valid_q <= out_valid_d;
      skid_valid_q <= skid_valid_d;
      advance_q <= advance_next;
    end
  end

  // register the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (out_load) begin
      out_q <= skid_valid_q ? skid_q : in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else if (skid_load) begin
      skid_q <= in_word;
    end
  end

  assign dec_data = out_q;
  assign dec_valid = out_valid_q;
  assign advance = advance_q;

endmodule
