// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_BITS = 65536;
  localparam int REPORTED_MISSES = 10;

  logic               scan_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  wire  [127:0]       dec_data;
  wire                dec_valid;
  wire                cfg_in_ready;
  wire  [31:0]        cfg_out_data;
  wire                cfg_out_first;
  wire                cfg_out_last;
  wire                cfg_out_valid;
  wire  [143:0]       tx_out;

  logic [31:0]        lengths [CHAINS];
  logic [CHAINS-1:0]  pattern [MAX_BITS];
  int                 bits;
  int                 longest;
  int                 checked [CHAINS];
  int                 misses [CHAINS];
  int                 total_checked;
  int                 total_misses;
  int                 failed_chains;

  // Functional data inputs, random in every scan cycle
  logic [3:0][23:0]   rxl_data = '0;
  logic [3:0]         rxl_valid = '0;
  logic [3:0]         rxl_marker = '0;
  logic               dec_ready = 1'b0;
  logic [31:0]        cfg_in_data = '0;
  logic               cfg_in_first = 1'b0;
  logic               cfg_in_last = 1'b0;
  logic               cfg_in_valid = 1'b0;
  logic               cfg_out_ready = 1'b0;
  logic [143:0]       tx_in = '0;

  // Hold the functional clocks low and the resets inactive. The data inputs
  // change in every cycle, so a flop whose D input reached its state while
  // scan_en is high would break the chain.
  gannat_cpr dut (
    .rxl_clk0      (1'b0),
    .rst_rxl0_n    (1'b1),
    .rxl_data0     (rxl_data[0]),
    .rxl_valid0    (rxl_valid[0]),
    .rxl_marker0   (rxl_marker[0]),
    .rxl_clk1      (1'b0),
    .rst_rxl1_n    (1'b1),
    .rxl_data1     (rxl_data[1]),
    .rxl_valid1    (rxl_valid[1]),
    .rxl_marker1   (rxl_marker[1]),
    .rxl_clk2      (1'b0),
    .rst_rxl2_n    (1'b1),
    .rxl_data2     (rxl_data[2]),
    .rxl_valid2    (rxl_valid[2]),
    .rxl_marker2   (rxl_marker[2]),
    .rxl_clk3      (1'b0),
    .rst_rxl3_n    (1'b1),
    .rxl_data3     (rxl_data[3]),
    .rxl_valid3    (rxl_valid[3]),
    .rxl_marker3   (rxl_marker[3]),
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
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
    .clk_tx        (1'b0),
    .rst_tx_n      (1'b1),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // draw new functional data inputs
  task automatic randomize_inputs();
    for (int lane = 0; lane < 4; lane++) begin
      rxl_data[lane] = 24'($urandom);
    end
    rxl_valid = 4'($urandom);
    rxl_marker = 4'($urandom);
    dec_ready = 1'($urandom);
    cfg_in_data = $urandom;
    {cfg_in_first, cfg_in_last, cfg_in_valid, cfg_out_ready} = 4'($urandom);
    for (int word = 0; word < 4; word++) begin
      tx_in[word * 32 +: 32] = $urandom;
    end
    tx_in[143:128] = 16'($urandom);
  endtask

  initial begin
    // Read the chain lengths and the pattern
    for (int index = 0; index < MAX_BITS; index++) begin
      pattern[index] = 'x;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 'x;
    end
    if (!$value$plusargs("bits=%d", bits) || bits < 1 || bits > MAX_BITS) begin
      $display("FAIL scan shift: +bits is missing or out of range");
      $finish;
    end
    $readmemh("lengths.hex", lengths);
    $readmemh("pattern.hex", pattern);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("FAIL scan shift: lengths.hex has no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    for (int index = 0; index < bits; index++) begin
      if ($isunknown(pattern[index])) begin
        $display("FAIL scan shift: pattern.hex has no word %0d", index);
        $finish;
      end
    end
    if (bits <= longest) begin
      $display("FAIL scan shift: the pattern of %0d bits is not longer than the longest chain (%0d)", bits, longest);
      $finish;
    end
    $display("scan-sim: shifting %0d bits through 12 chains, the longest %0d flops", bits, longest);
    $fflush();

    // Shift until the last pattern bit leaves the longest chain
    // The input changes 15 ns before the rising edge and the outputs are read 15 ns after
    // it, once the flops' 1 ns clock-to-Q has passed.
    for (int cycle = 0; cycle < bits + longest - 1; cycle++) begin
      #5;
      scan_in = (cycle < bits) ? pattern[cycle] : '0;
      randomize_inputs();
      #15;
      scan_clk = 1'b1;
      #15;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - (lengths[chain] - 1);
        if (position >= 0 && position < bits) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[position][chain]) begin
            misses[chain]++;
            total_misses++;
            if (total_misses <= REPORTED_MISSES) begin
              $display("scan-sim: miss at cycle %0d: scan_out[%0d] is %b, bit %0d of the pattern is %b",
                       cycle, chain, scan_out[chain], position, pattern[position][chain]);
            end
          end
        end
      end
      #5;
      scan_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan-sim: cycle %0d of %0d, %0d misses", cycle + 1, bits + longest - 1, total_misses);
        $fflush();
      end
    end

    // Report every chain and the verdict
    total_checked = 0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-sim: chain %0d length %0d checked %0d misses %0d", chain, lengths[chain], checked[chain],
               misses[chain]);
      total_checked += checked[chain];
      if (misses[chain] != 0 || checked[chain] != bits) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("PASS scan shift: %0d bits through each of 12 chains, %0d bits checked", bits, total_checked);
    end else begin
      $display("FAIL scan shift: %0d of 12 chains missed, %0d of %0d bits wrong", failed_chains, total_misses,
               total_checked);
    end
    $finish;
  end

endmodule
