// Deskew delay line of one lane

module deskew_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        search_enable,
  input  logic        fifo_not_empty,
  output logic        fifo_rd_en,
  input  logic [24:0] fifo_word,
  input  logic        fifo_word_valid,
  input  logic        dec_ready,
  input  logic        read_with_ready,
  input  logic        read_without_ready,
  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  output logic [8:0]  ram_rd_addr,
  output logic        marker_seen_next,
  output logic        has_word_read,
  output logic        has_word_held,
  output logic        search_overflow,
  output logic [9:0]  count
);

  logic        marker_seen_q;
  logic [8:0]  wr_addr_q;
  logic [8:0]  rd_addr_q;
  logic [9:0]  count_q;
  logic [9:0]  occupancy;
  logic [9:0]  count_kept;
  logic [9:0]  count_read;
  logic [8:0]  rd_addr_read;
  logic [18:0] state_read;
  logic [18:0] state_held;
  logic [18:0] state_with_ready;
  logic [18:0] state_without_ready;
  logic [18:0] state_next;

  // Read the FIFO while the line, with the word in flight, has room
  assign occupancy = count_q + {9'd0, fifo_word_valid};
  assign fifo_rd_en = fifo_not_empty & (occupancy < 10'd512);

  // Discard words up to the lane's marker, then keep every word
  assign ram_wr_en = fifo_word_valid & (marker_seen_q | (fifo_word[24] & search_enable));
  assign ram_wr_addr = wr_addr_q;
  // Fill the unused upper bits with the marker bit rather than constants. A constant
  // takes a tie cell in the band, whose net must go round the macro to its far edge.
  assign ram_wr_data = {{7{fifo_word[24]}}, fifo_word};
  assign ram_rd_addr = rd_addr_q;
  assign marker_seen_next = marker_seen_q | ram_wr_en;

  // Count only words written in earlier cycles, so that a word is never
  // read in the cycle in which it is written. The next cycle's word check is
  // formed for both values of the read strobe.
  assign has_word_read = ram_wr_en | (count_q > 10'd1);
  assign has_word_held = ram_wr_en | (count_q != 10'd0);
  assign search_overflow = ram_wr_en & (count_q >= 10'd506);
  assign count = count_q;

  // Form the next count and read address with and without a read, then for
  // both levels of dec_ready, and let dec_ready select at the last gate.
  assign count_kept = count_q + {9'd0, ram_wr_en};
  assign count_read = count_kept - 10'd1;
  assign rd_addr_read = rd_addr_q + 9'd1;
  assign state_read = clear ? '0 : {rd_addr_read, count_read};
  assign state_held = clear ? '0 : {rd_addr_q, count_kept};
  assign state_with_ready = read_with_ready ? state_read : state_held;
  assign state_without_ready = read_without_ready ? state_read : state_held;

  late_mux #(
    .WIDTH (19)
  ) u_state_select (
    .select    (dec_ready),
    .when_high (state_with_ready),
    .when_low  (state_without_ready),
    .out       (state_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen_q <= 1'b0;
      wr_addr_q <= '0;
    end else if (clear) begin
      marker_seen_q <= 1'b0;
      wr_addr_q <= '0;
    end else begin
      marker_seen_q <= marker_seen_next;
      wr_addr_q <= wr_addr_q + {8'd0, ram_wr_en};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_q <= '0;
      count_q <= '0;
    end else begin
      rd_addr_q <= state_next[18:10];
      count_q <= state_next[9:0];
    end
  end

endmodule
