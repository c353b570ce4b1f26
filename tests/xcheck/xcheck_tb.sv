// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CYCLES = 5000;
  localparam int FRAME = 1024;
  localparam int ACQ_LENGTH = 64;
  localparam int FORCE_CYCLE = 2000;
  localparam int LANE_RESET_CYCLE = 2600;
  localparam int TX_RESET_CYCLE = 3000;
  localparam int CORE_RESET_CYCLE = 3600;
  localparam int PROGRESS_CYCLES = 1000;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  logic         clk_core = 1'b0;
  logic [3:0]   rxl_clk = 4'b0;
  logic         clk_tx = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [3:0]   rst_rxl_n = 4'b0;
  logic         rst_tx_n = 1'b0;
  logic [23:0]  rxl_data [4];
  logic [3:0]   rxl_valid = 4'b0;
  logic [3:0]   rxl_marker = 4'b0;
  logic [127:0] dec_data;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_first = 1'b0;
  logic         cfg_in_last = 1'b0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_first;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [143:0] tx_in = '0;
  logic [143:0] tx_out;
  logic [11:0]  scan_out;
  int           cycle = 0;

  // Run the clocks near their rates
  always #5.5555 clk_core = ~clk_core;
  always #4.9995 rxl_clk[0] = ~rxl_clk[0];
  always #5.0015 rxl_clk[1] = ~rxl_clk[1];
  always #4.9985 rxl_clk[2] = ~rxl_clk[2];
  always #5.0025 rxl_clk[3] = ~rxl_clk[3];
  always #5.0 clk_tx = ~clk_tx;

  gannat_cpr u_dut (
    .rxl_clk0      (rxl_clk[0]),
    .rst_rxl0_n    (rst_rxl_n[0]),
    .rxl_data0     (rxl_data[0]),
    .rxl_valid0    (rxl_valid[0]),
    .rxl_marker0   (rxl_marker[0]),
    .rxl_clk1      (rxl_clk[1]),
    .rst_rxl1_n    (rst_rxl_n[1]),
    .rxl_data1     (rxl_data[1]),
    .rxl_valid1    (rxl_valid[1]),
    .rxl_marker1   (rxl_marker[1]),
    .rxl_clk2      (rxl_clk[2]),
    .rst_rxl2_n    (rst_rxl_n[2]),
    .rxl_data2     (rxl_data[2]),
    .rxl_valid2    (rxl_valid[2]),
    .rxl_marker2   (rxl_marker[2]),
    .rxl_clk3      (rxl_clk[3]),
    .rst_rxl3_n    (rst_rxl_n[3]),
    .rxl_data3     (rxl_data[3]),
    .rxl_valid3    (rxl_valid[3]),
    .rxl_marker3   (rxl_marker[3]),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out)
  );

  // Pick pilots on the 256-QAM grid
  // A pilot axis value is 8 (2k + 1) in units of 16. The lane carries the
  // same point at half the decision scale, which is 8 times the pilot value.
  logic [31:0] pilot_table [2][256];

  function automatic logic [7:0] grid_axis();
    return 8'(8 * (2 * int'($urandom_range(15)) - 15));
  endfunction

  initial begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int entry = 0; entry < 256; entry++) begin
        pilot_table[table_index][entry] = {grid_axis(), grid_axis(), grid_axis(), grid_axis()};
      end
    end
  end

  // Send lane words: six valid words in eight, a marker every frame, pilots in the preamble
  genvar lane;
  for (lane = 0; lane < 4; lane++) begin : g_lane
    int symbol = 300 + 40 * lane;

    always @(posedge rxl_clk[lane]) begin
      logic [15:0] pilot;
      #1;
      if ($urandom_range(7) < 6) begin
        pilot = pilot_table[lane / 2][symbol % FRAME % 256] >> (16 * (lane % 2));
        rxl_valid[lane] <= 1'b1;
        rxl_marker[lane] <= (symbol % FRAME) == 0;
        if (symbol % FRAME < ACQ_LENGTH) begin
          rxl_data[lane] <= {12'(8 * signed'(pilot[15:8])), 12'(8 * signed'(pilot[7:0]))};
        end else begin
          rxl_data[lane] <= {12'(8 * signed'(grid_axis())), 12'(8 * signed'(grid_axis()))};
        end
        symbol <= symbol + 1;
      end else begin
        rxl_valid[lane] <= 1'b0;
        rxl_marker[lane] <= 1'b0;
        rxl_data[lane] <= 24'($urandom);
      end
    end
  end

  // Drive the pass-through bus
  always @(posedge clk_tx) begin
    #1 tx_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // Stall the decoder for a cycle or two now and then
  always @(posedge clk_core) begin
    #1 dec_ready <= !dec_ready ? ($urandom_range(1) == 0) : ($urandom_range(15) != 0);
  end

  // Hold the response stream now and then
  always @(posedge clk_core) begin
    #1 cfg_out_ready <= $urandom_range(3) != 0;
  end

  // Send one configuration word and wait until it is taken
  task automatic send_word(input logic first, input logic last, input logic [31:0] data);
    cfg_in_valid <= 1'b1;
    cfg_in_first <= first;
    cfg_in_last <= last;
    cfg_in_data <= data;
    do @(posedge clk_core); while (cfg_in_ready !== 1'b1);
    #1;
    cfg_in_valid <= 1'b0;
    cfg_in_first <= 1'b0;
    cfg_in_last <= 1'b0;
    cfg_in_data <= 32'($urandom);
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int count, input int address);
    return {opcode, 4'd0, 8'(count), 4'd0, 12'(address)};
  endfunction

  task automatic write_register(input int address, input logic [31:0] value);
    send_word(1'b1, 1'b0, header(OP_WRITE, 1, address));
    send_word(1'b0, 1'b1, value);
  endtask

  int reads_sent = 0;

  task automatic read_words(input int address, input int count);
    send_word(1'b1, 1'b1, header(OP_READ, count, address));
    reads_sent++;
  endtask

  // Write half a pilot table in one packet
  task automatic write_pilots(input int table_index, input int first_entry);
    send_word(1'b1, 1'b0, header(OP_WRITE, 128, 12'h100 * (table_index + 1) + first_entry));
    for (int entry = first_entry; entry < first_entry + 128; entry++) begin
      send_word(1'b0, entry == first_entry + 127, pilot_table[table_index][entry]);
    end
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(posedge clk_core);
    #1;
  endtask

  // Configure after power-up, read back, and configure again after the core reset
  initial begin
    wait_until_cycle(40);
    $display("xcheck: cycle %0d, writing the pilot tables and registers", cycle);
    write_register(12'h006, ACQ_LENGTH);
    for (int table_index = 0; table_index < 2; table_index++) begin
      write_pilots(table_index, 0);
      write_pilots(table_index, 128);
    end
    read_words(12'h000, 1);
    read_words(12'h100, 4);
    read_words(12'h008, 4);
    $display("xcheck: cycle %0d, configuration sent", cycle);

    wait_until_cycle(1800);
    read_words(12'h008, 4);
    read_words(12'h201, 3);

    wait_until_cycle(CORE_RESET_CYCLE + 40);
    $display("xcheck: cycle %0d, configuring again after the core reset", cycle);
    read_words(12'h000, 1);
    write_register(12'h006, ACQ_LENGTH);
    read_words(12'h006, 1);
  end

  // Apply every reset at power-up and release them at different times
  initial begin
    #150 rst_rxl_n = 4'b1111;
    #17 rst_tx_n = 1'b1;
    #21 rst_core_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);
  end

  // Reset one lane, the pass-through and the core in mid-traffic
  always @(posedge clk_core) begin
    if (cycle == LANE_RESET_CYCLE) begin
      $display("xcheck: cycle %0d, lane 1 reset for 30 lane cycles", cycle);
      #3.3 rst_rxl_n[1] = 1'b0;
      #300 rst_rxl_n[1] = 1'b1;
    end
    if (cycle == TX_RESET_CYCLE) begin
      $display("xcheck: cycle %0d, pass-through reset for 12 cycles", cycle);
      #2.7 rst_tx_n = 1'b0;
      #120 rst_tx_n = 1'b1;
    end
    if (cycle == CORE_RESET_CYCLE) begin
      $display("xcheck: cycle %0d, core reset for 20 core cycles", cycle);
      #2.1 rst_core_n = 1'b0;
      #222 rst_core_n = 1'b1;
    end
  end

  // Force one control flop unknown for a cycle to show that the check fails
  initial begin
    if ($test$plusargs("force_unknown")) begin
      wait_until_cycle(FORCE_CYCLE);
      $display("xcheck: cycle %0d, forcing the decoder valid flop unknown for one cycle", cycle);
      force u_dut.u_dec_port.out_valid_q = 1'bx;
      @(posedge clk_core);
      #1 release u_dut.u_dec_port.out_valid_q;
    end
  end

  // Check the outputs before every core edge once the core reset has been released
  bit          checking = 1'b0;
  int          checked = 0;
  int          unknown = 0;
  int          dec_words = 0;
  int          cfg_words = 0;
  int          responses = 0;
  bit          locked_seen = 1'b0;
  bit          tracking_seen = 1'b0;
  logic [5:0]  control;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n === 1'b1) begin
      checking = 1'b1;
    end
    if (checking) begin
      checked++;
      control = {dec_valid, cfg_in_ready, cfg_out_valid, cfg_out_first, cfg_out_last, ^scan_out};
      if ($isunknown(control)
          || (dec_valid === 1'b1 && $isunknown(dec_data))
          || (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))) begin
        unknown++;
        if (unknown <= 5) begin
          $display("xcheck: cycle %0d, unknown output: dec_valid %b cfg_in_ready %b cfg_out_valid %b first %b last %b scan_out %b, dec_data %s, cfg_out_data %s",
                   cycle, dec_valid, cfg_in_ready, cfg_out_valid, cfg_out_first, cfg_out_last, scan_out,
                   $isunknown(dec_data) ? "unknown" : "known", $isunknown(cfg_out_data) ? "unknown" : "known");
        end
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) dec_words++;
      if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
        cfg_words++;
        if (cfg_out_last === 1'b1) responses++;
      end
    end
    if (u_dut.locked === 1'b1) locked_seen = 1'b1;
    if (u_dut.tracking === 1'b1) tracking_seen = 1'b1;
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
      $display("xcheck: cycle %0d, %0d decoder words, %0d responses, locked %b, tracking %b, %0d unknown",
               cycle, dec_words, responses, u_dut.locked, u_dut.tracking, unknown);
    end
    if (cycle == CYCLES) begin
      if (unknown != 0) begin
        $display("FAIL %0d of %0d core cycles had an unknown control output", unknown, checked);
      end else if (dec_words == 0 || responses != reads_sent || !locked_seen || !tracking_seen) begin
        $display("FAIL the run did not reach every output: %0d decoder words, %0d of %0d responses, locked %b, tracking %b",
                 dec_words, responses, reads_sent, locked_seen, tracking_seen);
      end else begin
        $display("PASS no control output unknown in %0d core cycles (%0d decoder words, %0d responses)",
                 checked, dec_words, responses);
      end
      $finish;
    end
  end

endmodule
