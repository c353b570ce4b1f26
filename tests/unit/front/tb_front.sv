// Lane FIFO and deskew harness

// One time unit is 0.1 ps, so that every edge falls on a whole unit.
`timescale 100fs/100fs

module tb_front;

  localparam int LANE_WORDS_MAX = 1 << 20;
  localparam int CORE_CYCLES_MAX = 1 << 20;

  // clocks, resets and stimulus from the run script, times in units of 0.1 ps
  longint      core_period_tick;
  longint      core_phase_tick;
  longint      lane_period_tick [4];
  longint      lane_phase_tick [4];
  int          core_cycles;
  string       stimulus_dir;
  string       trace_file;

  logic [25:0] lane_stimulus0 [LANE_WORDS_MAX];
  logic [25:0] lane_stimulus1 [LANE_WORDS_MAX];
  logic [25:0] lane_stimulus2 [LANE_WORDS_MAX];
  logic [25:0] lane_stimulus3 [LANE_WORDS_MAX];
  logic [1:0]  core_stimulus [CORE_CYCLES_MAX];

  logic        clk_core = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic        rst_core_in_n = 1'b1;
  logic [3:0]  rst_lane_in_n = 4'hf;
  logic        ready = 1'b0;

  logic [3:0][23:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_marker;
  int               lane_index [4];
  int               core_index;
  logic             advance;
  logic             advance_next;
  logic             realign;

  // design under test
  logic             core_rst_n;
  logic [3:0]       lane_rst_n;
  logic [3:0]       fifo_not_empty;
  logic [3:0]       fifo_rd_en;
  logic [3:0][24:0] fifo_word;
  logic [3:0]       fifo_word_valid;
  logic [3:0]       lane_active;
  logic [3:0]       fifo_overrun;
  logic [3:0]       ram_wr_en;
  logic [3:0][8:0]  ram_wr_addr;
  logic [3:0][31:0] ram_wr_data;
  logic             ram_rd_en;
  logic [3:0][8:0]  ram_rd_addr;
  logic [3:0][31:0] ram_rd_data;
  logic [3:0][24:0] ram_rd_word;
  logic             sample_valid;
  logic             restart;
  logic             locked;
  logic [9:0]       skew;
  logic             align_error;

  reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_rst_sync (
      .clk       (lane_clk[lane]),
      .rst_in_n  (rst_lane_in_n[lane]),
      .test_mode (1'b0),
      .rst_out_n (lane_rst_n[lane])
    );

    lane_fifo u_lane_fifo (
      .wr_clk        (lane_clk[lane]),
      .wr_rst_n      (lane_rst_n[lane]),
      .in_data       (lane_data[lane]),
      .in_valid      (lane_valid[lane]),
      .in_marker     (lane_marker[lane]),
      .rd_clk        (clk_core),
      .rd_rst_n      (core_rst_n),
      .rd_en         (fifo_rd_en[lane]),
      .flush         (restart),
      .rd_word       (fifo_word[lane]),
      .rd_word_valid (fifo_word_valid[lane]),
      .not_empty     (fifo_not_empty[lane]),
      .lane_active   (lane_active[lane]),
      .overrun       (fifo_overrun[lane])
    );

    sram_512x32 u_deskew_ram (
      .clk     (clk_core),
      .wr_en   (ram_wr_en[lane]),
      .wr_addr (ram_wr_addr[lane]),
      .wr_data (ram_wr_data[lane]),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr[lane]),
      .rd_data (ram_rd_data[lane])
    );

    assign ram_rd_word[lane] = ram_rd_data[lane][24:0];
  end

  deskew_ctrl u_deskew (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .fifo_not_empty  (fifo_not_empty),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_word       (fifo_word),
    .fifo_word_valid (fifo_word_valid),
    .lane_active     (lane_active),
    .fifo_overrun    (fifo_overrun),
    .ram_wr_en       (ram_wr_en),
    .ram_wr_addr     (ram_wr_addr),
    .ram_wr_data     (ram_wr_data),
    .ram_rd_en       (ram_rd_en),
    .ram_rd_addr     (ram_rd_addr),
    .ram_rd_word     (ram_rd_word),
    .advance         (advance),
    .dec_ready       (advance_next),
    .room_next       (advance_next),
    .realign         (realign),
    .sample_valid    (sample_valid),
    .restart         (restart),
    .locked          (locked),
    .skew            (skew),
    .align_error     (align_error)
  );

  // read the run's settings
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) begin
      $fatal(1, "no +stimulus= directory");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no +trace= file");
    end
    if (!$value$plusargs("core_period=%d", core_period_tick)) $fatal(1, "no +core_period=");
    if (!$value$plusargs("core_phase=%d", core_phase_tick)) $fatal(1, "no +core_phase=");
    if (!$value$plusargs("core_cycles=%d", core_cycles)) $fatal(1, "no +core_cycles=");
    if (!$value$plusargs("lane0_period=%d", lane_period_tick[0])) $fatal(1, "no +lane0_period=");
    if (!$value$plusargs("lane1_period=%d", lane_period_tick[1])) $fatal(1, "no +lane1_period=");
    if (!$value$plusargs("lane2_period=%d", lane_period_tick[2])) $fatal(1, "no +lane2_period=");
    if (!$value$plusargs("lane3_period=%d", lane_period_tick[3])) $fatal(1, "no +lane3_period=");
    if (!$value$plusargs("lane0_phase=%d", lane_phase_tick[0])) $fatal(1, "no +lane0_phase=");
    if (!$value$plusargs("lane1_phase=%d", lane_phase_tick[1])) $fatal(1, "no +lane1_phase=");
    if (!$value$plusargs("lane2_phase=%d", lane_phase_tick[2])) $fatal(1, "no +lane2_phase=");
    if (!$value$plusargs("lane3_phase=%d", lane_phase_tick[3])) $fatal(1, "no +lane3_phase=");
    if (core_cycles >= CORE_CYCLES_MAX) $fatal(1, "too many core cycles");
    $readmemh({stimulus_dir, "/lane0.hex"}, lane_stimulus0);
    $readmemh({stimulus_dir, "/lane1.hex"}, lane_stimulus1);
    $readmemh({stimulus_dir, "/lane2.hex"}, lane_stimulus2);
    $readmemh({stimulus_dir, "/lane3.hex"}, lane_stimulus3);
    $readmemh({stimulus_dir, "/core.hex"}, core_stimulus);
    lane_index = '{0, 0, 0, 0};
    core_index = 0;
    {lane_valid[0], lane_marker[0], lane_data[0]} = lane_stimulus0[0];
    {lane_valid[1], lane_marker[1], lane_data[1]} = lane_stimulus1[0];
    {lane_valid[2], lane_marker[2], lane_data[2]} = lane_stimulus2[0];
    {lane_valid[3], lane_marker[3], lane_data[3]} = lane_stimulus3[0];
    {realign, advance} = core_stimulus[0];
    advance_next = core_stimulus[1][0];
    ready = 1'b1;
  end

  // clocks
  initial begin
    wait (ready);
    #(core_phase_tick);
    forever begin
      clk_core = 1'b1;
      #(core_period_tick / 2);
      clk_core = 1'b0;
      #(core_period_tick - core_period_tick / 2);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      wait (ready);
      #(lane_phase_tick[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(lane_period_tick[lane] / 2);
        lane_clk[lane] = 1'b0;
        #(lane_period_tick[lane] - lane_period_tick[lane] / 2);
      end
    end
  end

  // reset events: time, domain (0 to 3 lanes, 4 core), level
  initial begin
    int     handle;
    int     fields;
    longint event_tick;
    longint now_tick;
    int     domain;
    int     level;
    wait (ready);
    now_tick = 0;
    handle = $fopen({stimulus_dir, "/resets.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open resets.txt");
    forever begin
      fields = $fscanf(handle, "%d %d %d\n", event_tick, domain, level);
      if (fields != 3) break;
      #(event_tick - now_tick);
      now_tick = event_tick;
      if (domain == 4) begin
        rst_core_in_n = level[0];
      end else begin
        rst_lane_in_n[domain] = level[0];
      end
    end
    $fclose(handle);
  end

  // present the next lane words after each lane edge
  always @(posedge lane_clk[0]) begin
    lane_index[0] <= lane_index[0] + 1;
    {lane_valid[0], lane_marker[0], lane_data[0]} <= lane_stimulus0[lane_index[0] + 1];
  end

  always @(posedge lane_clk[1]) begin
    lane_index[1] <= lane_index[1] + 1;
    {lane_valid[1], lane_marker[1], lane_data[1]} <= lane_stimulus1[lane_index[1] + 1];
  end

  always @(posedge lane_clk[2]) begin
    lane_index[2] <= lane_index[2] + 1;
    {lane_valid[2], lane_marker[2], lane_data[2]} <= lane_stimulus2[lane_index[2] + 1];
  end

  always @(posedge lane_clk[3]) begin
    lane_index[3] <= lane_index[3] + 1;
    {lane_valid[3], lane_marker[3], lane_data[3]} <= lane_stimulus3[lane_index[3] + 1];
  end

  // Trace every core cycle as it stands before the edge, then step. The
  // first cycle is left out, because the flops start at zero and take their
  // reset values only at the first edge.
  int trace_handle;

  initial begin
    wait (ready);
    trace_handle = $fopen(trace_file, "w");
    if (trace_handle == 0) $fatal(1, "cannot open the trace file");
  end

  always @(posedge clk_core) begin
    if (core_index != 0) $fwrite(trace_handle,
            "%0d %b %h %h %h %h %b %h %b %b %b %b %b %b %b %h %h %h %h %b %h %h %h %h %h\n",
            core_index, sample_valid,
            ram_rd_word[0], ram_rd_word[1], ram_rd_word[2], ram_rd_word[3],
            locked, skew, restart, align_error, fifo_overrun, lane_active,
            fifo_not_empty, fifo_rd_en, fifo_word_valid,
            fifo_word[0], fifo_word[1], fifo_word[2], fifo_word[3],
            ram_wr_en, ram_wr_addr[0], ram_wr_addr[1], ram_wr_addr[2], ram_wr_addr[3],
            ram_rd_addr[0]);
    core_index <= core_index + 1;
    {realign, advance} <= core_stimulus[core_index + 1];
    advance_next <= core_stimulus[core_index + 2][0];
    if (core_index + 1 == core_cycles) begin
      $fclose(trace_handle);
      $finish;
    end
  end

endmodule
