// Marker search and lock-step read of the four lanes

module deskew_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       fifo_not_empty,
  output logic [3:0]       fifo_rd_en,
  input  logic [3:0][24:0] fifo_word,
  input  logic [3:0]       fifo_word_valid,
  input  logic [3:0]       lane_active,
  input  logic [3:0]       fifo_overrun,
  output logic [3:0]       ram_wr_en,
  output logic [3:0][8:0]  ram_wr_addr,
  output logic [3:0][31:0] ram_wr_data,
  output logic             ram_rd_en,
  output logic [3:0][8:0]  ram_rd_addr,
  input  logic [3:0][24:0] ram_rd_word,
  input  logic             advance,
  input  logic             dec_ready,
  input  logic             room_next,
  input  logic             realign,
  output logic             sample_valid,
  output logic             sample_with_ready,
  output logic             sample_without_ready,
  output logic             restart,
  output logic             locked,
  output logic [9:0]       skew,
  output logic             align_error
);

  logic             all_active;
  logic             all_active_q;
  logic             lane_dropped;
  logic             clear;
  logic [3:0]       marker_seen_next;
  logic [3:0]       has_word_read;
  logic [3:0]       has_word_held;
  logic             read_with_ready;
  logic             read_without_ready;
  logic             ready_base;
  logic             ready_read;
  logic             ready_held;
  logic             ready_with_ready;
  logic             ready_without_ready;
  logic             read_ready_next;
  logic             read_ready_q;
  logic [3:0]       search_overflow;
  logic [3:0][9:0]  count;
  logic             locked_q;
  logic             last_marker;
  logic [1:0][9:0]  pair_max;
  logic [9:0]       count_max;
  logic [9:0]       skew_q;
  logic             check_s1_q;
  logic             check_s2_q;
  logic [3:0]       read_markers;
  logic             marker_mismatch;
  logic             align_event;
  logic             restart_event;
  logic             restart_q;
  logic             align_error_q;

  // Hold the search while any lane is down
  assign all_active = &lane_active;
  assign lane_dropped = all_active_q & ~all_active;

  // Restart on an alignment error, an overrun, a lost lane or a command
  assign read_markers = {ram_rd_word[3][24], ram_rd_word[2][24], ram_rd_word[1][24], ram_rd_word[0][24]};
  assign marker_mismatch = check_s2_q & (read_markers != 4'b0000) & (read_markers != 4'b1111);
  assign align_event = (~locked_q & (search_overflow != 4'd0)) | marker_mismatch;
  assign restart_event = align_event | (fifo_overrun != 4'd0) | realign | lane_dropped;
  assign clear = restart_event | ~all_active;

  // Read all four lines together, and only when the stage behind the
  // macros advances in this cycle and the next. advance_next is dec_ready or
  // room in the skid buffer, so the read is formed for both levels of
  // dec_ready from registered state, and dec_ready selects last.
  assign read_with_ready = read_ready_q & advance;
  assign read_without_ready = read_with_ready & room_next;

  late_mux u_read_select (
    .select    (dec_ready),
    .when_high (read_with_ready),
    .when_low  (read_without_ready),
    .out       (ram_rd_en)
  );

  assign sample_valid = ram_rd_en;
  assign sample_with_ready = read_with_ready;
  assign sample_without_ready = read_without_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    deskew_lane u_deskew_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .clear              (clear),
      .search_enable      (all_active),
      .fifo_not_empty     (fifo_not_empty[lane]),
      .fifo_rd_en         (fifo_rd_en[lane]),
      .fifo_word          (fifo_word[lane]),
      .fifo_word_valid    (fifo_word_valid[lane]),
      .dec_ready          (dec_ready),
      .read_with_ready    (read_with_ready),
      .read_without_ready (read_without_ready),
      .ram_wr_en          (ram_wr_en[lane]),
      .ram_wr_addr        (ram_wr_addr[lane]),
      .ram_wr_data        (ram_wr_data[lane]),
      .ram_rd_addr        (ram_rd_addr[lane]),
      .marker_seen_next   (marker_seen_next[lane]),
      .has_word_read      (has_word_read[lane]),
      .has_word_held      (has_word_held[lane]),
      .search_overflow    (search_overflow[lane]),
      .count              (count[lane])
    );
  end

  // Lock when the last marker is written, and keep the leading count
  assign last_marker = ~locked_q & (&marker_seen_next);
  assign pair_max[0] = (count[0] > count[1]) ? count[0] : count[1];
  assign pair_max[1] = (count[2] > count[3]) ? count[2] : count[3];
  assign count_max = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];

  // next read-ready flag for both levels of dec_ready
  assign ready_base = ~clear & (locked_q | last_marker);
  assign ready_read = ready_base & (&has_word_read);
  assign ready_held = ready_base & (&has_word_held);
  assign ready_with_ready = read_with_ready ? ready_read : ready_held;
  assign ready_without_ready = read_without_ready ? ready_read : ready_held;

  late_mux u_ready_select (
    .select    (dec_ready),
    .when_high (ready_with_ready),
    .when_low  (ready_without_ready),
    .out       (read_ready_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_active_q <= 1'b0;
      locked_q <= 1'b0;
      read_ready_q <= 1'b0;
      skew_q <= '0;
      check_s1_q <= 1'b0;
      check_s2_q <= 1'b0;
      restart_q <= 1'b0;
      align_error_q <= 1'b0;
    end else begin
      all_active_q <= all_active;
      locked_q <= ~clear & (locked_q | last_marker);
      read_ready_q <= read_ready_next;
      if (~clear & last_marker) begin
        skew_q <= count_max;
      end
      check_s1_q <= ~clear & ram_rd_en;
      check_s2_q <= ~clear & check_s1_q;
      restart_q <= restart_event;
      align_error_q <= align_event;
    end
  end

  assign restart = restart_q;
  assign align_error = align_error_q;
  assign locked = locked_q;
  assign skew = skew_q;

endmodule
