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
  input  logic        line_read,
  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [31:0] ram_wr_data,
  output logic [8:0]  ram_rd_addr,
  output logic        marker_seen_next,
  output logic        has_word_next,
  output logic        search_overflow,
  output logic [9:0]  count
);

  logic       marker_seen_q;
  logic [8:0] wr_addr_q;
  logic [8:0] rd_addr_q;
  logic [9:0] count_q;
  logic [9:0] occupancy;
  logic [9:0] count_kept;
  logic [9:0] count_read;
  logic [8:0] rd_addr_read;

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
  // read in the cycle in which it is written. The read strobe arrives late,
  // so it enters the next cycle's word check at the last gate.
  assign has_word_next = ram_wr_en | (count_q > 10'd1) | ((count_q == 10'd1) & ~line_read);
  assign search_overflow = ram_wr_en & (count_q >= 10'd506);
  assign count = count_q;

  // Form the next count and read address for both values of the read strobe
  // and select with it last, since it follows dec_ready from the east edge.
  assign count_kept = count_q + {9'd0, ram_wr_en};
  assign count_read = count_kept - 10'd1;
  assign rd_addr_read = rd_addr_q + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen_q <= 1'b0;
      wr_addr_q <= '0;
      rd_addr_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      marker_seen_q <= 1'b0;
      wr_addr_q <= '0;
      rd_addr_q <= '0;
      count_q <= '0;
    end else begin
      marker_seen_q <= marker_seen_next;
      wr_addr_q <= wr_addr_q + {8'd0, ram_wr_en};
      rd_addr_q <= line_read ? rd_addr_read : rd_addr_q;
      count_q <= line_read ? count_read : count_kept;
    end
  end

endmodule
