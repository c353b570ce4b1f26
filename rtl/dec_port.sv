// Decoder output buffer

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
  logic [127:0] spare_q;
  logic         spare_valid_q;
  logic         advance_q;

  logic         push;
  logic         pop;
  logic         out_load;
  logic         skid_load;
  logic         spare_load;
  logic         out_valid_d;
  logic         skid_valid_d;
  logic         spare_valid_d;

  // accept a word whenever the stage behind advances
  assign push = in_valid & advance_q;
  assign pop = out_valid_q & dec_ready;

  // The three entries fill in order. The pipeline advances next cycle when
  // at most two are full after this one, so a single stalled cycle leaves
  // room for the word of the next cycle and costs one read slot, not two.
  // Keep dec_ready one OR gate from advance_next, because advance_next
  // gates the SRAM read strobes across the die.
  assign room_next = ~spare_valid_q & ~(skid_valid_q & push);
  assign advance_next = dec_ready | room_next;

  // Form each word enable for both levels of dec_ready and let dec_ready
  // select last, since each enable drives 128 bits
  late_mux u_out_load (
    .select    (dec_ready),
    .when_high (push | skid_valid_q),
    .when_low  (push & ~out_valid_q),
    .out       (out_load)
  );

  late_mux u_skid_load (
    .select    (dec_ready),
    .when_high (spare_valid_q | (push & skid_valid_q)),
    .when_low  (push & out_valid_q & ~skid_valid_q),
    .out       (skid_load)
  );

  late_mux u_spare_load (
    .select    (dec_ready),
    .when_high (1'b0),
    .when_low  (push & skid_valid_q),
    .out       (spare_load)
  );

  assign out_valid_d = push | skid_valid_q | (out_valid_q & ~dec_ready);
  assign skid_valid_d = skid_load | (skid_valid_q & ~pop);
  assign spare_valid_d = spare_load | (spare_valid_q & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      advance_q <= 1'b1;
    end else begin
      out_valid_q <= out_valid_d;
      skid_valid_q <= skid_valid_d;
      spare_valid_q <= spare_valid_d;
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
      skid_q <= spare_valid_q ? spare_q : in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_q <= '0;
    end else if (spare_load) begin
      spare_q <= in_word;
    end
  end

  assign dec_data = out_q;
  assign dec_valid = out_valid_q;
  assign advance = advance_q;

endmodule
