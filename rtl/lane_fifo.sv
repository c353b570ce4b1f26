// Lane elastic buffer

module lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [23:0] in_data,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  input  logic        flush,
  output logic [24:0] rd_word,
  output logic        rd_word_valid,
  output logic        not_empty,
  output logic        lane_active,
  output logic        overrun
);

  // lane side
  logic [23:0]      in_data_q;
  logic             in_valid_q;
  logic             in_marker_q;
  logic [15:0][24:0] mem_q;
  logic [4:0]       wr_bin_q;
  logic [4:0]       wr_gray_q;
  logic [4:0]       wr_bin_next;
  logic             wr_ready_q;
  logic             overrun_toggle_q;
  logic [1:0]       overrun_holdoff_q;
  logic [4:0]       rd_gray_sync;
  logic             rd_stop_sync;
  logic             wr_open;
  logic             full;
  logic             wr_push;
  logic             wr_drop;
  logic             overrun_flip;

  // core side
  logic [4:0]       rd_bin_q;
  logic [4:0]       rd_gray_q;
  logic [4:0]       rd_bin_next;
  logic             rd_stop_q;
  logic [24:0]      rd_word_q;
  logic             rd_word_valid_q;
  logic             overrun_seen_q;
  logic             overrun_q;
  logic [4:0]       wr_gray_sync;
  logic             wr_ready_sync;
  logic             overrun_toggle_sync;
  logic             rd_pop;
  logic             rd_start;
  logic             discard_q;
  logic [4:0]       discard_to_q;
  logic             discarding;

  // Register the lane pins
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_data_q <= '0;
      in_valid_q <= 1'b0;
      in_marker_q <= 1'b0;
    end else begin
      in_data_q <= in_data;
      in_valid_q <= in_valid;
      in_marker_q <= in_marker;
    end
  end

  // Bring the read pointer and the core's stop flag into the lane domain
  sync_cell #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_rd_stop_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_stop_q),
    .q     (rd_stop_sync)
  );

  // Write valid words while both sides run
  assign wr_open = wr_ready_q & ~rd_stop_sync;
  assign full = (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign wr_push = wr_open & in_valid_q & ~full;
  assign wr_drop = wr_open & in_valid_q & full;
  assign wr_bin_next = wr_bin_q + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem_q[wr_bin_q[3:0]] <= {in_marker_q, in_data_q};
    end
  end

  // The write pointer has no asynchronous reset. A lane reset must not move
  // it while the core side may still sample it, so it is cleared only once
  // the core side reports that it has stopped reading.
  always_ff @(posedge wr_clk) begin
    if (rd_stop_sync) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Announce the lane once its pointer is clear
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready_q <= 1'b0;
    end else if (rd_stop_sync && (wr_bin_q == 5'd0)) begin
      wr_ready_q <= 1'b1;
    end
  end

  // Toggle on a dropped word, at most once in four lane cycles, so that
  // every toggle holds for longer than a core cycle
  assign overrun_flip = wr_drop & (overrun_holdoff_q == 2'd0);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overrun_holdoff_q <= '0;
    end else if (overrun_flip) begin
      overrun_holdoff_q <= 2'd3;
    end else if (overrun_holdoff_q != 2'd0) begin
      overrun_holdoff_q <= overrun_holdoff_q - 2'd1;
    end
  end

  // The toggle is cleared like the write pointer, so that a lane reset
  // does not show up as an overrun on the core side
  always_ff @(posedge wr_clk) begin
    if (rd_stop_sync) begin
      overrun_toggle_q <= 1'b0;
    end else if (overrun_flip) begin
      overrun_toggle_q <= ~overrun_toggle_q;
    end
  end

  // Bring the write pointer and the lane's flags into the core domain
  sync_cell #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_wr_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ready_q),
    .q     (wr_ready_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_overrun_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overrun_toggle_q),
    .q     (overrun_toggle_sync)
  );

  // Stop reading when the lane drops out, and start again only when the
  // lane is back with its pointer and its overrun toggle clear
  assign rd_start = wr_ready_sync & (wr_gray_sync == 5'd0) & ~overrun_toggle_sync;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_stop_q <= 1'b1;
    end else if (rd_stop_q) begin
      rd_stop_q <= ~rd_start;
    end else begin
      rd_stop_q <= ~wr_ready_sync;
    end
  end

  // Discard every word written before a flush. The read pointer steps one
  // word a cycle up to the write pointer seen in the flush cycle, rather than
  // jumping there, so that it stays a Gray code for the lane side.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      discard_q <= 1'b0;
      discard_to_q <= '0;
    end else if (rd_stop_q) begin
      discard_q <= 1'b0;
    end else if (flush) begin
      discard_q <= 1'b1;
      discard_to_q <= wr_gray_sync;
    end else if (rd_gray_q == discard_to_q) begin
      discard_q <= 1'b0;
    end
  end

  assign discarding = discard_q & (rd_gray_q != discard_to_q);

  // Read one word a cycle into the core register
  assign not_empty = ~rd_stop_q & (rd_gray_q != wr_gray_sync);
  assign rd_pop = not_empty & ~flush & (discard_q ? discarding : rd_en);
  assign rd_bin_next = rd_bin_q + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_stop_q) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_word_q <= '0;
      rd_word_valid_q <= 1'b0;
    end else begin
      rd_word_valid_q <= rd_pop & ~discard_q;
      if (rd_pop) begin
        rd_word_q <= mem_q[rd_bin_q[3:0]];
      end
    end
  end

  // Turn each overrun toggle into one core pulse
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overrun_seen_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      overrun_seen_q <= overrun_toggle_sync;
      overrun_q <= ~rd_stop_q & (overrun_toggle_sync ^ overrun_seen_q);
    end
  end

  assign rd_word = rd_word_q;
  // drop the word read in the cycle before the flush
  assign rd_word_valid = rd_word_valid_q & ~flush;
  assign lane_active = ~rd_stop_q;
  assign overrun = overrun_q;

endmodule
