// Gannat-CPR top-level testbench

`timescale 1ns/1ps

module gannat_cpr_tb;

  localparam int LANE_DEPTH = 1 << 17;
  localparam int CORE_DEPTH = 1 << 17;
  localparam int CFG_DEPTH = 1 << 14;
  localparam int DEC_DEPTH = 1 << 17;
  localparam int LOOP_WORDS = 1024;
  localparam int CHECK_DEPTH = 1024;
  localparam int PATTERN_DEPTH = 64;
  localparam int MAX_MISMATCHES = 6;
  localparam int MAX_ERRORS = 12;
  localparam int STALL_LIMIT = 8000;
  localparam int PROGRESS_CYCLES = 5000;

  // word number of a check that asks for no response at all
  localparam logic [30:0] LOST_WORD = '1;

  // Outputs must be inactive at the first sample after an asynchronous reset assertion.
  localparam int RESET_ASSERT_CYCLES = 0;

  // flags in params.hex entry 18
  localparam int FLAG_COMPARE_DEC = 0;
  localparam int FLAG_COMPARE_CFG = 1;
  localparam int FLAG_DRAIN = 2;
  localparam int FLAG_LOOP = 3;
  localparam int FLAG_RESIDUAL = 4;
  localparam int FLAG_HOLDS = 5;
  localparam int FLAG_PATTERN = 6;

  // port_checks.hex: flags, then the throughput window, its symbol count and tolerance
  localparam int PORT_WORDS = 8;
  localparam int PORT_THROUGHPUT = 0;
  localparam int PORT_SAME_STREAMS = 1;
  localparam int MAX_STREAM_REPORTS = 4;

  // design ports
  logic [3:0] rxl_clk;
  logic [3:0] rst_rxl_n;
  logic [27:0] lane_word [4];
  logic clk_core;
  logic rst_core_n;
  logic [127:0] dec_data;
  logic dec_valid;
  logic dec_ready;
  logic [31:0] cfg_in_data;
  logic cfg_in_first;
  logic cfg_in_last;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_last;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic clk_tx;
  logic rst_tx_n;
  logic [143:0] tx_in;
  logic [143:0] tx_out;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  gannat_cpr dut (
    .rxl_clk0(rxl_clk[0]),
    .rxl_clk1(rxl_clk[1]),
    .rxl_clk2(rxl_clk[2]),
    .rxl_clk3(rxl_clk[3]),
    .rst_rxl0_n(lane_word[0][27]),
    .rst_rxl1_n(lane_word[1][27]),
    .rst_rxl2_n(lane_word[2][27]),
    .rst_rxl3_n(lane_word[3][27]),
    .rxl_valid0(lane_word[0][26]),
    .rxl_valid1(lane_word[1][26]),
    .rxl_valid2(lane_word[2][26]),
    .rxl_valid3(lane_word[3][26]),
    .rxl_marker0(lane_word[0][25]),
    .rxl_marker1(lane_word[1][25]),
    .rxl_marker2(lane_word[2][25]),
    .rxl_marker3(lane_word[3][25]),
    .rxl_data0(lane_word[0][23:0]),
    .rxl_data1(lane_word[1][23:0]),
    .rxl_data2(lane_word[2][23:0]),
    .rxl_data3(lane_word[3][23:0]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .clk_tx(clk_tx),
    .rst_tx_n(rst_tx_n),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus and expected results
  string test_name;
  string folder;
  logic [31:0] params [32];
  logic [31:0] lane_mem [4 * LANE_DEPTH];
  logic [7:0] core_mem [CORE_DEPTH];
  logic [65:0] cfg_mem [CFG_DEPTH];
  logic [127:0] expect_dec [DEC_DEPTH];
  logic [33:0] expect_cfg [CFG_DEPTH];
  logic [159:0] checks [CHECK_DEPTH];
  bit check_done [CHECK_DEPTH];
  logic [31:0] pattern [PATTERN_DEPTH];
  int pattern_length = 0;
  int pattern_matched = 0;
  int pattern_found_cycle = 0;
  int check_count = 0;
  logic [31:0] port_params [PORT_WORDS];
  bit loaded = 1'b0;

  longint core_period;
  longint core_first;
  longint lane_period [4];
  longint lane_first [4];
  longint tx_period;
  longint tx_first;
  int run_cycles = 0;
  int lane_count = 0;
  int core_count = 0;
  int cfg_count = 0;
  int expect_dec_count = 0;
  int expect_cfg_count = 0;
  logic [31:0] flags;

  // Give every state variable a starting value, because the netlist runs fill
  // uninitialised variables at random.
  int errors = 0;
  int dec_mismatches = 0;
  int cfg_mismatches = 0;
  int dec_index = 0;
  int cfg_index = 0;
  int cfg_source = 0;
  int last_dec_cycle = 0;
  int core_released = 1 << 30;
  int reset_low_edges = 0;
  bit core_was_released = 1'b0;
  bit finished = 1'b0;
  int read_pending = 0;
  int holds = 0;
  bit sample_cfg_accept = 1'b0;
  int first_dec_mismatch = 0;
  bit timing_active = 1'b0;
  bit timing_pilot = 1'b0;
  int timing_start = 0;
  int timing_word = 0;
  int write_address = 0;
  int write_remaining = 0;
  int last_pilot_write = -1000;
  int last_response_cycle = -1000;

  // input buffer as the interface document states it
  logic [33:0] pin_word = '0;
  int pin_read = -1;
  bit pin_valid = 1'b0;
  logic [33:0] buffer_word [2];
  int buffer_read [2];
  int buffer_count = 0;
  bit flow_known = 1'b1;
  bit ready_settled = 1'b0;
  bit ready_expected = 1'b0;
  bit ready_before = 1'b0;
  bit read_block = 1'b0;
  int read_release = 1 << 30;
  int reads_accepted = 0;
  int reads_timed = 0;
  int ready_checks = 0;

  // the read whose response is due or being sent
  int response_read = -1;
  logic [31:0] response_header = '0;
  bit response_open = 1'b0;
  int response_word = 0;
  bit dec_waiting = 1'b0;
  logic [127:0] dec_waiting_data;
  bit cfg_waiting = 1'b0;
  logic [33:0] cfg_waiting_word;

  // figure measurement
  int drain_words = 0;
  int loop_count = 0;
  int loop_edge [LOOP_WORDS];
  logic [95:0] loop_z [LOOP_WORDS];
  longint residual_error [4];
  longint residual_signal [4];
  int residual_words = 0;
  int throughput_words = 0;
  bit throughput_reported = 1'b0;
  int stream_words = 0;
  int stream_mismatches = 0;
  int first_stream_mismatch = 0;

  // Take $realtime into a real first: Verilator rounds it to whole units inside the product.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until(input longint time_ps);
    longint delta;
    delta = time_ps - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL missing stimulus file %s (run tests/stimulus.py and model.vectors first)", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  // load the run
  initial begin
    rxl_clk = '0;
    clk_core = 1'b0;
    clk_tx = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] = '0;
    rst_core_n = 1'b0;
    dec_ready = 1'b0;
    cfg_out_ready = 1'b0;
    rst_tx_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
    tx_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    folder = {"build/vectors/", test_name};
    $display("bench: test %s, vectors from %s", test_name, folder);

    // read params and stimulus
    require_file({folder, "/params.hex"});
    require_file({folder, "/lane0.hex"});
    require_file({folder, "/lane1.hex"});
    require_file({folder, "/lane2.hex"});
    require_file({folder, "/lane3.hex"});
    require_file({folder, "/core.hex"});
    require_file({folder, "/cfg_in.hex"});
    require_file({folder, "/spec_checks.hex"});
    require_file({folder, "/pattern.hex"});
    require_file({folder, "/port_checks.hex"});
    for (int index = 0; index < 32; index++)
      params[index] = '1;
    $readmemh({folder, "/params.hex"}, params);
    core_period = longint'(params[0]);
    core_first = longint'(params[1]);
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = longint'(params[2 + lane]);
      lane_first[lane] = longint'(params[6 + lane]);
    end
    tx_period = longint'(params[10]);
    tx_first = longint'(params[11]);
    run_cycles = int'(params[12]);
    lane_count = int'(params[13]);
    core_count = int'(params[14]);
    cfg_count = int'(params[15]);
    expect_dec_count = int'(params[16]);
    expect_cfg_count = int'(params[17]);
    flags = params[18];
    check_count = int'(params[30]);
    pattern_length = int'(params[31]);
    if (params[31] === '1 || lane_count < 1 || lane_count > LANE_DEPTH || core_count < 1 || core_count > CORE_DEPTH
        || cfg_count > CFG_DEPTH || check_count > CHECK_DEPTH || pattern_length > PATTERN_DEPTH || expect_dec_count > DEC_DEPTH || expect_cfg_count > CFG_DEPTH || run_cycles < 1) begin
      $display("BENCH FAIL params.hex is short or out of range");
      $display("BENCH FAIL");
      $finish;
    end

    // fill with markers so that a short file shows up
    for (int index = 0; index < 4 * LANE_DEPTH; index++)
      lane_mem[index] = '1;
    for (int index = 0; index < CORE_DEPTH; index++)
      core_mem[index] = '1;
    for (int index = 0; index < CFG_DEPTH; index++) begin
      cfg_mem[index] = '1;
      expect_cfg[index] = '1;
    end
    for (int index = 0; index < DEC_DEPTH; index++)
      expect_dec[index] = '1;
    for (int index = 0; index < CHECK_DEPTH; index++) begin
      checks[index] = '1;
      check_done[index] = 1'b0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      residual_error[stream] = 0;
      residual_signal[stream] = 0;
    end
    for (int index = 0; index < PATTERN_DEPTH; index++)
      pattern[index] = '1;
    for (int lane = 0; lane < 4; lane++)
      $readmemh($sformatf("%s/lane%0d.hex", folder, lane), lane_mem, lane * LANE_DEPTH, lane * LANE_DEPTH + lane_count - 1);
    $readmemh({folder, "/core.hex"}, core_mem, 0, core_count - 1);
    if (cfg_count > 0)
      $readmemh({folder, "/cfg_in.hex"}, cfg_mem, 0, cfg_count - 1);
    for (int lane = 0; lane < 4; lane++)
      if (lane_mem[lane * LANE_DEPTH + lane_count - 1] == '1)
        fail($sformatf("lane%0d.hex holds fewer than %0d entries", lane, lane_count));
    if (core_mem[core_count - 1] == '1)
      fail($sformatf("core.hex holds fewer than %0d entries", core_count));
    if (cfg_count > 0 && cfg_mem[cfg_count - 1] == '1)
      fail($sformatf("cfg_in.hex holds fewer than %0d entries", cfg_count));
    if (check_count > 0)
      $readmemh({folder, "/spec_checks.hex"}, checks, 0, check_count - 1);
    if (check_count > 0 && checks[check_count - 1] == '1)
      fail($sformatf("spec_checks.hex holds fewer than %0d entries", check_count));
    if (pattern_length > 0)
      $readmemh({folder, "/pattern.hex"}, pattern, 0, pattern_length - 1);
    if (pattern_length > 0 && pattern[pattern_length - 1] == '1)
      fail($sformatf("pattern.hex holds fewer than %0d entries", pattern_length));
    if (flags[FLAG_PATTERN] && pattern_length == 0)
      fail("pattern check asked for without a pattern");
    for (int index = 0; index < PORT_WORDS; index++)
      port_params[index] = '1;
    $readmemh({folder, "/port_checks.hex"}, port_params);
    for (int index = 0; index < PORT_WORDS; index++)
      if (port_params[index] === '1)
        fail($sformatf("port_checks.hex holds fewer than %0d words", PORT_WORDS));
    if (port_params[0][PORT_THROUGHPUT] && (int'(port_params[1]) >= int'(port_params[2]) || int'(port_params[2]) >= run_cycles))
      fail($sformatf("throughput window %0d to %0d is not inside the run", int'(port_params[1]), int'(port_params[2])));

    // expected results from the reference model
    if (flags[FLAG_COMPARE_DEC]) begin
      require_file({folder, "/expect_dec.hex"});
      if (expect_dec_count > 0)
        $readmemh({folder, "/expect_dec.hex"}, expect_dec, 0, expect_dec_count - 1);
      if (expect_dec_count > 0 && expect_dec[expect_dec_count - 1] == '1)
        fail($sformatf("expect_dec.hex holds fewer than %0d words", expect_dec_count));
    end
    if (flags[FLAG_COMPARE_CFG]) begin
      require_file({folder, "/expect_cfg.hex"});
      if (expect_cfg_count > 0)
        $readmemh({folder, "/expect_cfg.hex"}, expect_cfg, 0, expect_cfg_count - 1);
      if (expect_cfg_count > 0 && expect_cfg[expect_cfg_count - 1] == '1)
        fail($sformatf("expect_cfg.hex holds fewer than %0d words", expect_cfg_count));
    end
    $display("bench: %0d core cycles, %0d lane entries, %0d configuration words, %0d decoder and %0d cfg_out words expected",
             run_cycles, lane_count, cfg_count, expect_dec_count, expect_cfg_count);
    loaded = 1'b1;
  end

  // lane clocks and stimulus
  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    initial begin
      longint edge_ps;
      wait (loaded);
      for (int entry = 0; ; entry++) begin
        edge_ps = lane_first[lane] + longint'(entry) * lane_period[lane];
        wait_until(edge_ps);
        rxl_clk[lane] = 1'b1;
        wait_until(edge_ps + 1000);
        lane_word[lane] = lane_mem[lane * LANE_DEPTH + (entry < lane_count ? entry : lane_count - 1)][27:0];
        wait_until(edge_ps + lane_period[lane] / 2);
        rxl_clk[lane] = 1'b0;
      end
    end
  end

  // transmit clock, bus source and check
  logic [143:0] tx_history [4];
  logic [63:0] tx_state;
  int tx_high_edges = 0;
  int tx_low_edges = 0;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  initial begin
    longint edge_ps;
    wait (loaded);
    tx_state = {32'h9e3779b9, params[29]};
    for (int index = 0; index < 4; index++)
      tx_history[index] = '0;
    for (int cycle = 0; ; cycle++) begin
      edge_ps = tx_first + longint'(cycle) * tx_period;

      // check tx_out against tx_in of two cycles earlier
      wait_until(edge_ps - 100);
      if (cycle >= 2) begin
        if (!rst_tx_n && tx_low_edges >= RESET_ASSERT_CYCLES) begin
          if (tx_out !== '0)
            fail($sformatf("tx cycle %0d: tx_out %h while the transmit domain is in reset", cycle, tx_out));
        end else if (tx_high_edges >= 4) begin
          if (tx_out !== tx_history[2])
            fail($sformatf("tx cycle %0d: tx_out %h, expected %h", cycle, tx_out, tx_history[2]));
        end else if (rst_tx_n && tx_out !== '0 && tx_out !== tx_history[2]) begin
          fail($sformatf("tx cycle %0d: tx_out %h after reset release, expected zero or %h", cycle, tx_out, tx_history[2]));
        end
      end

      wait_until(edge_ps);
      clk_tx = 1'b1;
      tx_high_edges = rst_tx_n ? tx_high_edges + 1 : 0;
      tx_low_edges = rst_tx_n ? 0 : tx_low_edges + 1;

      // drive the next bus word
      wait_until(edge_ps + 1000);
      tx_state = xorshift(tx_state);
      tx_in[63:0] = tx_state;
      tx_state = xorshift(tx_state);
      tx_in[127:64] = tx_state;
      tx_state = xorshift(tx_state);
      tx_in[143:128] = tx_state[15:0];
      for (int index = 3; index > 0; index--)
        tx_history[index] = tx_history[index - 1];
      tx_history[0] = tx_in;
      wait_until(edge_ps + tx_period / 2);
      clk_tx = 1'b0;
    end
  end

  // decoder word fields
  function automatic string dec_fields(input logic [127:0] word);
    string text;
    text = "";
    for (int stream = 0; stream < 4; stream++)
      text = {text, $sformatf(" s%0d z=(%0d,%0d) d=%02h", stream, $signed(word[24 * stream + 12 +: 12]),
                              $signed(word[24 * stream +: 12]), word[96 + 8 * stream +: 8])};
    return text;
  endfunction

  function automatic int axis_level(input logic [3:0] index, input int order);
    int bits;
    bits = order + 1;
    return ((2 * int'(index) + 1) << (4 - bits)) - 16;
  endfunction

  // sample the core-side outputs just before edge "cycle"
  task automatic sample_core(input int cycle);
    bit dec_transfer;
    bit cfg_transfer;
    logic [33:0] cfg_word;

    sample_cfg_accept = cfg_in_valid && cfg_in_ready;
    dec_transfer = dec_valid && dec_ready;
    cfg_transfer = cfg_out_valid && cfg_out_ready;

    // control outputs known once reset has acted
    if (core_was_released && $isunknown({dec_valid, cfg_in_ready, cfg_out_valid, cfg_out_first, cfg_out_last}))
      fail($sformatf("cycle %0d: unknown control output dec_valid=%b cfg_in_ready=%b cfg_out_valid=%b first=%b last=%b",
                     cycle, dec_valid, cfg_in_ready, cfg_out_valid, cfg_out_first, cfg_out_last));
    if (core_was_released && dec_valid === 1'b1 && $isunknown(dec_data))
      fail($sformatf("cycle %0d: unknown bits in a valid decoder word %s", cycle, hex128(dec_data)));
    if (core_was_released && cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))
      fail($sformatf("cycle %0d: unknown bits in a valid cfg_out word %h", cycle, cfg_out_data));

    // ports quiet while the core is in reset
    if (cycle >= 2 && !rst_core_n && reset_low_edges >= RESET_ASSERT_CYCLES) begin
      if (dec_valid !== 1'b0 || cfg_out_valid !== 1'b0 || cfg_in_ready !== 1'b0)
        fail($sformatf("cycle %0d: core in reset but dec_valid=%b cfg_out_valid=%b cfg_in_ready=%b",
                       cycle, dec_valid, cfg_out_valid, cfg_in_ready));
    end

    if (!rst_core_n)
      read_pending = 0;

    // a valid word is held until it is taken, unless the core is reset
    if (dec_waiting && rst_core_n && reset_low_edges == 0 && (dec_valid !== 1'b1 || dec_data !== dec_waiting_data))
      fail($sformatf("cycle %0d: decoder word %s withdrawn or changed before it was taken", cycle, hex128(dec_waiting_data)));
    if (cfg_waiting && rst_core_n && reset_low_edges == 0
        && (cfg_out_valid !== 1'b1 || {cfg_out_first, cfg_out_last, cfg_out_data} !== cfg_waiting_word))
      fail($sformatf("cycle %0d: cfg_out word %h withdrawn or changed before it was taken", cycle, cfg_waiting_word));
    dec_waiting = dec_valid === 1'b1 && !dec_ready && rst_core_n;
    dec_waiting_data = dec_data;
    cfg_waiting = cfg_out_valid === 1'b1 && !cfg_out_ready && rst_core_n;
    cfg_waiting_word = {cfg_out_first, cfg_out_last, cfg_out_data};

    // decoder transfers in order against the model
    if (dec_transfer) begin
      if (flags[FLAG_COMPARE_DEC]) begin
        if (dec_index >= expect_dec_count) begin
          dec_mismatch(cycle, "extra word", 'x);
        end else if (dec_data !== expect_dec[dec_index]) begin
          dec_mismatch(cycle, "mismatch", expect_dec[dec_index]);
        end
      end
      measure_word(cycle);
      dec_index++;
      last_dec_cycle = cycle;
    end

    follow_input(cycle);

    // cfg_out transfers in order against the model
    if (cfg_transfer) begin
      cfg_word = {cfg_out_first, cfg_out_last, cfg_out_data};
      if (flags[FLAG_COMPARE_CFG]) begin
        if (cfg_index >= expect_cfg_count) begin
          cfg_mismatch(cycle, "extra word", cfg_word, 'x);
        end else if (cfg_word !== expect_cfg[cfg_index]) begin
          cfg_mismatch(cycle, "mismatch", cfg_word, expect_cfg[cfg_index]);
        end
      end
      $display("bench: cycle %0d cfg_out %0d first=%b last=%b data=%08h", cycle, cfg_index, cfg_out_first, cfg_out_last,
               cfg_out_data);
      check_response(cycle);
      check_read_timing(cycle);
      if (cfg_out_last && read_pending > 0) begin
        read_pending--;
        last_response_cycle = cycle;
      end
      cfg_index++;
    end

    // Count the cycles in which cfg_in_ready is low with a word waiting, outside
    // reset and reads. A single held pilot write is absorbed by the second write
    // slot and the request register, so the parser stops and the buffer fills
    // only when held writes pile up faster than the gaps between packets drain them.
    if (flags[FLAG_HOLDS] && cycle >= int'(params[25]) && cycle <= int'(params[26]) && rst_core_n
        && cycle - core_released > 8 && cfg_in_valid && !cfg_in_ready && read_pending == 0 && cycle - last_response_cycle > 2)
      holds++;

    // count the reads that wait for a response
    if (sample_cfg_accept && cfg_in_first && cfg_in_last && cfg_in_data[31:28] == 4'd2 && cfg_in_data[23:16] != 8'd0)
      read_pending++;
    track_writes(cycle);
    if (!rst_core_n || !cfg_out_ready)
      timing_active = 1'b0;

    if (flags[FLAG_COMPARE_DEC] && dec_index < expect_dec_count && cycle - last_dec_cycle > STALL_LIMIT
        && cycle - core_released > STALL_LIMIT)
      fail($sformatf("cycle %0d: no decoder word for %0d cycles, %0d of %0d received", cycle, STALL_LIMIT, dec_index,
                     expect_dec_count));
  endtask

  task automatic dec_mismatch(input int cycle, input string what, input logic [127:0] expected);
    if (dec_mismatches == 0)
      first_dec_mismatch = dec_index;
    dec_mismatches++;
    if (dec_mismatches <= MAX_MISMATCHES) begin
      $display("bench: decoder word %0d at cycle %0d: %s", dec_index, cycle, what);
      $display("bench:   got      %s%s", hex128(dec_data), dec_fields(dec_data));
      $display("bench:   expected %s%s", hex128(expected), dec_fields(expected));
    end
    if (dec_mismatches == MAX_MISMATCHES) begin
      $display("BENCH FAIL decoder words differ from the model from word %0d on", first_dec_mismatch);
      errors++;
      finish_run();
    end
  endtask

  task automatic cfg_mismatch(input int cycle, input string what, input logic [33:0] got, input logic [33:0] expected);
    cfg_mismatches++;
    if (cfg_mismatches <= MAX_MISMATCHES)
      $display("bench: cfg_out word %0d at cycle %0d: %s, got first=%b last=%b %08h, expected first=%b last=%b %08h",
               cfg_index, cycle, what, got[33], got[32], got[31:0], expected[33], expected[32], expected[31:0]);
    if (cfg_mismatches == MAX_MISMATCHES) begin
      $display("BENCH FAIL cfg_out words differ from the model");
      errors++;
      finish_run();
    end
  endtask

  // Time the response of a read whose words are all registers or all pilot words,
  // while cfg_out_ready stays high and no pilot write is in flight before it. The
  // figures count from the cycle in which the parser takes the header, one cycle
  // after the word would be accepted with an empty buffer.
  task automatic start_read_timing(input int cycle, input logic [31:0] header);
    int first;
    int last;
    bit first_pilot;
    bit last_pilot;
    first = int'(header[11:0]);
    last = first + int'(header[23:16]) - 1;
    first_pilot = first >= 'h100 && first < 'h300;
    last_pilot = last >= 'h100 && last < 'h300;
    timing_active = first_pilot == last_pilot && flow_known;
    timing_pilot = first_pilot;
    timing_start = cycle;
    timing_word = 0;
  endtask

  task automatic check_read_timing(input int cycle);
    int due;
    if (timing_active) begin
      if (timing_word == 0)
        due = timing_start + 2;
      else if (timing_pilot)
        due = timing_start + 1 + 3 * timing_word;
      else
        due = timing_start + 2 + 2 * timing_word;
      if (cycle != due) begin
        fail($sformatf("cycle %0d: response word %0d of the read taken by the parser at cycle %0d comes %0d cycles late",
                       cycle, timing_word, timing_start, cycle - due));
        timing_active = 1'b0;
      end
      if (cfg_out_last && timing_active) begin
        reads_timed++;
        timing_active = 1'b0;
      end
    end
    timing_word++;
  endtask

  // A word accepted at an edge sits in the pin registers in the next cycle and
  // moves into the two-entry buffer unless the parser takes it. The parser takes
  // the oldest word in every cycle, except from the cycle after a read header
  // until the second cycle after the last word of its response is taken. It also
  // stops while held pilot writes fill both write slots, which no port shows, so
  // the buffer is followed exactly only while no pilot write is in flight.
  task automatic follow_input(input int cycle);
    logic [33:0] word;
    int read;

    // lose every accepted word that the parser has not taken
    if (!rst_core_n) begin
      if (!flow_known && (pin_valid || buffer_count > 0 || response_read >= 0))
        fail($sformatf("cycle %0d: core reset while pilot writes may hold the parser, so the lost words are not known", cycle));
      if (pin_valid)
        lose_word(cycle, pin_read);
      for (int index = 0; index < buffer_count; index++)
        lose_word(cycle, buffer_read[index]);
      pin_valid = 1'b0;
      buffer_count = 0;
      read_block = 1'b0;
      read_release = 1 << 30;
      response_read = -1;
      response_open = 1'b0;
      ready_settled = 1'b0;
      flow_known = 1'b1;
      write_remaining = 0;
      last_pilot_write = -1000;
      return;
    end

    // cfg_in_ready from the buffer, once it has first risen after the reset
    if (ready_settled && flow_known) begin
      ready_checks++;
      if (cfg_in_ready !== ready_expected)
        fail($sformatf("cycle %0d: cfg_in_ready=%b, but the input buffer held %0d words at the end of the last cycle",
                       cycle, cfg_in_ready, buffer_count));
    end
    if (cfg_in_ready === 1'b1)
      ready_settled = 1'b1;

    // Take up the buffer again once no pilot write can be in flight and
    // cfg_in_ready has been high for two cycles, which shows it empty.
    if (!flow_known && cfg_in_ready === 1'b1 && ready_before && cycle - last_pilot_write > 32) begin
      if (buffer_count > 0)
        fail($sformatf("cycle %0d: cfg_in_ready shows an empty input buffer, but the parser cannot have taken %0d words",
                       cycle, buffer_count));
      buffer_count = 0;
      flow_known = 1'b1;
    end

    // take the oldest word
    if (read_block && cycle >= read_release)
      read_block = 1'b0;
    if (!read_block && (buffer_count > 0 || pin_valid)) begin
      if (buffer_count > 0) begin
        word = buffer_word[0];
        read = buffer_read[0];
        buffer_word[0] = buffer_word[1];
        buffer_read[0] = buffer_read[1];
        buffer_count--;
      end else begin
        word = pin_word;
        read = pin_read;
        pin_valid = 1'b0;
      end
      if (read >= 0)
        take_read(cycle, word[31:0], read);
    end

    // buffer the pin word that was not taken
    if (pin_valid) begin
      if (buffer_count == 2) begin
        fail($sformatf("cycle %0d: a third word was accepted while the parser stopped", cycle));
      end else begin
        buffer_word[buffer_count] = pin_word;
        buffer_read[buffer_count] = pin_read;
        buffer_count++;
      end
    end
    ready_expected = buffer_count == 0 || buffer_count == 1 && cfg_in_ready !== 1'b1;
    ready_before = cfg_in_ready === 1'b1;

    // the word accepted at this edge, numbered if it is a read
    pin_valid = sample_cfg_accept;
    pin_word = {cfg_in_first, cfg_in_last, cfg_in_data};
    pin_read = -1;
    if (sample_cfg_accept && cfg_in_first && cfg_in_last && cfg_in_data[31:28] == 4'd2 && cfg_in_data[23:16] != 8'd0) begin
      pin_read = reads_accepted;
      reads_accepted++;
    end
  endtask

  task automatic take_read(input int cycle, input logic [31:0] header, input int read);
    read_block = 1'b1;
    read_release = 1 << 30;
    response_read = read;
    response_header = header;
    response_open = 1'b0;
    start_read_timing(cycle, header);
  endtask

  // A read header still in the input buffer at a core reset gets no response.
  task automatic lose_word(input int cycle, input int read);
    bit marked;
    if (read < 0)
      return;
    marked = 1'b0;
    for (int index = 0; index < check_count; index++)
      if (int'(checks[index][159:128]) == read && checks[index][126:96] == LOST_WORD) begin
        check_done[index] = 1'b1;
        marked = 1'b1;
      end
    if (marked)
      $display("bench: cycle %0d: read %0d waits in the input buffer and is lost in the core reset", cycle, read);
    else
      fail($sformatf("cycle %0d: read %0d waits in the input buffer at a core reset, but the case does not mark it lost",
                     cycle, read));
  endtask

  // follow write packets far enough to see pilot writes
  task automatic track_writes(input int cycle);
    if (!sample_cfg_accept)
      return;
    if (cfg_in_first) begin
      write_address = int'(cfg_in_data[11:0]);
      write_remaining = cfg_in_data[31:28] == 4'd1 && !cfg_in_last ? int'(cfg_in_data[23:16]) : 0;
    end else if (write_remaining > 0) begin
      if (write_address >= 'h100 && write_address < 'h300) begin
        last_pilot_write = cycle;
        flow_known = 1'b0;
      end
      write_address = (write_address + 1) % 4096;
      write_remaining--;
    end
  endtask

  // Match every response to the read that the parser took, and check the fields
  // that the specification fixes. Checks are numbered by the read headers in the
  // order in which they are accepted.
  task automatic check_response(input int cycle);
    logic [31:0] field;
    logic [31:0] reply;
    bit wrong;
    int count;

    // header and framing
    if (cfg_out_first) begin
      if (response_open)
        fail($sformatf("cycle %0d: a new response header after word %0d of the response to read %0d", cycle, response_word,
                       response_read));
      reply = {4'd3, 4'd0, response_header[23:16], 4'd0, response_header[11:0]};
      if (response_read < 0)
        fail($sformatf("cycle %0d: response header %08h without a read taken by the parser", cycle, cfg_out_data));
      else if (cfg_out_data !== reply)
        fail($sformatf("cycle %0d: response header %08h for read %0d, expected %08h", cycle, cfg_out_data, response_read, reply));
      response_open = 1'b1;
      response_word = 0;
      for (int index = 0; index < check_count; index++)
        if (response_read >= 0 && int'(checks[index][159:128]) == response_read && checks[index][126:96] == LOST_WORD)
          fail($sformatf("cycle %0d: read %0d gets a response, but it should be lost in the input buffer at a core reset",
                         cycle, response_read));
    end else if (!response_open) begin
      fail($sformatf("cycle %0d: cfg_out word %08h outside a response", cycle, cfg_out_data));
    end else begin
      response_word++;
    end
    count = int'(response_header[23:16]);
    if (response_open && response_read >= 0 && cfg_out_last !== (response_word == count))
      fail($sformatf("cycle %0d: cfg_out_last=%b on word %0d of a %0d-word response", cycle, cfg_out_last, response_word, count));

    for (int index = 0; index < check_count; index++)
      if (response_read >= 0 && int'(checks[index][159:128]) == response_read && int'(checks[index][126:96]) == response_word) begin
        check_done[index] = 1'b1;
        field = cfg_out_data & checks[index][95:64];

        // bit 31 of the word number asks for a signed 16-bit field
        if (checks[index][127])
          wrong = $signed(field[15:0]) < $signed(checks[index][47:32]) || $signed(field[15:0]) > $signed(checks[index][15:0]);
        else
          wrong = field < checks[index][63:32] || field > checks[index][31:0];
        if (wrong)
          fail($sformatf("cycle %0d: read %0d word %0d reads %08h, field %08h under mask %08h should be %0d to %0d",
                         cycle, response_read, response_word, cfg_out_data, field, checks[index][95:64],
                         checks[index][127] ? int'($signed(checks[index][47:32])) : int'(checks[index][63:32]),
                         checks[index][127] ? int'($signed(checks[index][15:0])) : int'(checks[index][31:0])));
        else
          $display("bench: read %0d word %0d field %08h as specified", response_read, response_word, field);
      end

    // the parser takes words again in the second cycle after the last word
    if (cfg_out_last) begin
      response_open = 1'b0;
      response_read = -1;
      read_release = cycle + 2;
    end
  endtask

  // figure windows
  task automatic measure_word(input int cycle);
    int error;
    int reference;
    int order;

    // Find the noise-free symbols by their decisions. A loop locked a quarter or half
    // turn off slices them to other points, so the sequence never appears.
    if (flags[FLAG_PATTERN] && pattern_matched < pattern_length) begin
      if (dec_data[127:96] == pattern[pattern_matched])
        pattern_matched++;
      else if (dec_data[127:96] == pattern[0])
        pattern_matched = 1;
      else
        pattern_matched = 0;
      if (pattern_matched == pattern_length)
        pattern_found_cycle = cycle;
    end

    if (flags[FLAG_DRAIN] && cycle > int'(params[19]) + 20 && cycle <= int'(params[19]) + 1020)
      drain_words++;

    if (port_params[0][PORT_THROUGHPUT] && cycle >= int'(port_params[1]) && cycle <= int'(port_params[2]))
      throughput_words++;

    // With one point sent on all four streams, a word that joins different
    // symbols shows as decisions that differ between its streams.
    if (port_params[0][PORT_SAME_STREAMS]) begin
      if (dec_data[127:120] != dec_data[103:96] || dec_data[119:112] != dec_data[103:96] || dec_data[111:104] != dec_data[103:96]) begin
        if (stream_mismatches == 0)
          first_stream_mismatch = dec_index;
        stream_mismatches++;
        if (stream_mismatches <= MAX_STREAM_REPORTS)
          $display("bench: decoder word %0d at cycle %0d joins different symbols:%s", dec_index, cycle, dec_fields(dec_data));
      end
      stream_words++;
    end

    if (flags[FLAG_LOOP] && cycle >= int'(params[20]) && cycle <= int'(params[21]) && loop_count < LOOP_WORDS) begin
      loop_edge[loop_count] = cycle;
      loop_z[loop_count] = dec_data[95:0];
      loop_count++;
    end

    if (flags[FLAG_RESIDUAL] && cycle >= int'(params[22]) && cycle <= int'(params[23])) begin
      order = int'(params[24]);
      for (int stream = 0; stream < 4; stream++) begin
        reference = axis_level(dec_data[96 + 8 * stream + 4 +: 4], order) * 128;
        error = int'($signed(dec_data[24 * stream + 12 +: 12])) - reference;
        residual_error[stream] += longint'(error * error);
        residual_signal[stream] += longint'(reference * reference);
        reference = axis_level(dec_data[96 + 8 * stream +: 4], order) * 128;
        error = int'($signed(dec_data[24 * stream +: 12])) - reference;
        residual_error[stream] += longint'(error * error);
        residual_signal[stream] += longint'(reference * reference);
      end
      residual_words++;
    end
  endtask

  function automatic int z_distance(input logic [95:0] first, input logic [95:0] second);
    int largest;
    int delta;
    largest = 0;
    for (int axis = 0; axis < 8; axis++) begin
      delta = int'($signed(first[12 * axis +: 12])) - int'($signed(second[12 * axis +: 12]));
      if (delta < 0)
        delta = -delta;
      if (delta > largest)
        largest = delta;
    end
    return largest;
  endfunction

  // The drain carries a run of equal pilot symbols in ACQUIRE, one of them turned by a
  // large angle. Find it as the first large jump after two steady words, then the first
  // later word that departs from the word before the kick by more than the sine table's
  // step. The loop round trip is the cycle distance between the two on back-to-back
  // words, and the latency from the decision register to the derotator register is two
  // cycles less, because the forward path from y to d is two stages.
  task automatic report_loop();
    int kick_size;
    int steady_limit;
    int kick;
    int corrected;
    int round_trip;

    kick_size = int'(params[27]);
    steady_limit = int'(params[28]);
    kick = -1;
    corrected = -1;
    for (int index = 3; index < loop_count && kick < 0; index++)
      if (z_distance(loop_z[index - 1], loop_z[index - 2]) <= steady_limit && z_distance(loop_z[index - 2], loop_z[index - 3]) <= steady_limit
          && z_distance(loop_z[index], loop_z[index - 1]) >= kick_size)
        kick = index;
    if (kick < 0) begin
      fail($sformatf("loop figures: no phase kick found among %0d words", loop_count));
      return;
    end
    for (int index = kick + 1; index < loop_count && index <= kick + 40 && corrected < 0; index++)
      if (z_distance(loop_z[index], loop_z[kick - 1]) > steady_limit)
        corrected = index;
    if (corrected < 0) begin
      fail($sformatf("loop figures: no correction within 40 words of the kick at cycle %0d", loop_edge[kick]));
      return;
    end
    for (int index = kick - 1; index < corrected; index++)
      if (loop_edge[index + 1] != loop_edge[index] + 1) begin
        fail($sformatf("loop figures: words around the kick are not back to back (cycles %0d and %0d)", loop_edge[index],
                       loop_edge[index + 1]));
        return;
      end
    round_trip = loop_edge[corrected] - loop_edge[kick];
    $display("bench: phase kick at cycle %0d, first corrected word at cycle %0d", loop_edge[kick], loop_edge[corrected]);
    $display("FIGURE loop_round_trip_cycles %0d", round_trip);
    $display("FIGURE loop_latency_cycles %0d", round_trip - 2);
  endtask

  // The window holds whole stall periods, so the words taken must match the
  // symbols that every lane sent in it, within the backlog that the window's
  // ends may leave.
  task automatic report_throughput();
    int first;
    int last;
    int sent;
    int tolerance;
    first = int'(port_params[1]);
    last = int'(port_params[2]);
    sent = int'(port_params[3]);
    tolerance = int'(port_params[4]);
    throughput_reported = 1'b1;
    $display("bench: throughput window cycles %0d to %0d: %0d words taken, %0d symbols sent by every lane", first, last,
             throughput_words, sent);
    $display("bench: throughput %0d words per kcycle taken against %0d sent", 1000 * throughput_words / (last - first + 1),
             1000 * sent / (last - first + 1));
    if (throughput_words < sent - tolerance || throughput_words > sent + tolerance)
      fail($sformatf("throughput window cycles %0d to %0d: %0d words taken, but the lanes sent %0d symbols (tolerance %0d)",
                     first, last, throughput_words, sent, tolerance));
  endtask

  task automatic report_residual();
    real error_rms;
    real signal_rms;
    if (residual_words == 0) begin
      fail("residual window holds no decoder words");
      return;
    end
    for (int stream = 0; stream < 4; stream++) begin
      error_rms = $sqrt(real'(residual_error[stream]) / (2.0 * residual_words));
      signal_rms = $sqrt(real'(residual_signal[stream]) / (2.0 * residual_words));
      $display("canceller residual error: stream %0d rms %.2f LSB per axis, %.1f dB below the decisions, over %0d words",
               stream, error_rms, 20.0 * $log10(signal_rms / (error_rms > 0.01 ? error_rms : 0.01)), residual_words);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    // the checks of a complete run, skipped when errors stopped it early
    if (errors < MAX_ERRORS && dec_mismatches < MAX_MISMATCHES && cfg_mismatches < MAX_MISMATCHES) begin
      if (flags[FLAG_COMPARE_DEC] && dec_index != expect_dec_count) begin
        $display("BENCH FAIL %0d decoder words received, the model gives %0d", dec_index, expect_dec_count);
        errors++;
      end
      if (flags[FLAG_COMPARE_CFG] && cfg_index != expect_cfg_count) begin
        $display("BENCH FAIL %0d cfg_out words received, the model gives %0d", cfg_index, expect_cfg_count);
        errors++;
      end
      for (int index = 0; index < check_count; index++)
        if (!check_done[index] && checks[index][126:96] == LOST_WORD) begin
          $display("BENCH FAIL read %0d was not lost in a core reset", int'(checks[index][159:128]));
          errors++;
        end else if (!check_done[index]) begin
          $display("BENCH FAIL read %0d word %0d never arrived for its check", int'(checks[index][159:128]),
                   int'(checks[index][126:96]));
          errors++;
        end
      if (flags[FLAG_PATTERN]) begin
        if (pattern_matched == pattern_length) begin
          $display("bench: the %0d noise-free symbols left with their transmitted decisions, ending at cycle %0d",
                   pattern_length, pattern_found_cycle);
        end else begin
          $display("BENCH FAIL the %0d noise-free symbols never left with their transmitted decisions", pattern_length);
          errors++;
        end
      end
    end else begin
      $display("BENCH FAIL run stopped at %0.1f ns after %0d errors", $realtime, errors);
    end
    if (port_params[0][PORT_THROUGHPUT] && !throughput_reported) begin
      $display("BENCH FAIL the throughput window did not end within the run");
      errors++;
    end
    if (port_params[0][PORT_SAME_STREAMS]) begin
      $display("bench: %0d decoder words checked for one symbol on all four streams", stream_words);
      if (stream_words == 0) begin
        $display("BENCH FAIL no decoder word to check for one symbol on all four streams");
        errors++;
      end
      if (stream_mismatches > 0) begin
        $display("BENCH FAIL %0d of %0d decoder words join different symbols, the first at word %0d", stream_mismatches,
                 stream_words, first_stream_mismatch);
        errors++;
      end
    end
    if (!flags[FLAG_COMPARE_DEC] || !flags[FLAG_COMPARE_CFG]) begin
      $display("BENCH FAIL comparison with the model is switched off in params.hex (flags %h)", flags);
      errors++;
    end
    if (dec_mismatches > 0 || cfg_mismatches > 0) begin
      $display("BENCH FAIL %0d decoder and %0d cfg_out mismatches, the first decoder mismatch at word %0d", dec_mismatches,
               cfg_mismatches, first_dec_mismatch);
      errors++;
    end
    $display("bench: %0d of %0d configuration words accepted", cfg_source, cfg_count);
    $display("bench: %0d responses timed, cfg_in_ready checked in %0d cycles", reads_timed, ready_checks);
    if (cfg_index > 0 && reads_timed == 0) begin
      $display("BENCH FAIL no response could be timed against the interface figures");
      errors++;
    end
    $display("bench: %0d decoder words and %0d cfg_out words received", dec_index, cfg_index);
    if (flags[FLAG_HOLDS])
      $display("bench: %0d cycles of cfg_in_ready low behind held pilot writes", holds);
    $display("bench: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // core clock, port stimulus, sampling and run control
  initial begin
    longint edge_ps;
    logic [7:0] entry;
    logic [65:0] word;
    int period_ns_arg;

    wait (loaded);
    if ($value$plusargs("period_ns=%d", period_ns_arg))
      $display("bench: clocks come from params.hex, +period_ns is not used");
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      edge_ps = core_first + longint'(cycle) * core_period;

      wait_until(edge_ps - 100);
      sample_core(cycle);

      wait_until(edge_ps);
      clk_core = 1'b1;
      reset_low_edges = rst_core_n ? 0 : reset_low_edges + 1;

      // measure at window ends
      if (flags[FLAG_DRAIN] && cycle == int'(params[19]) + 1020) begin
        $display("bench: drain window cycles %0d to %0d after the stall that ended at cycle %0d", int'(params[19]) + 21,
                 int'(params[19]) + 1020, int'(params[19]));
        $display("FIGURE drain_words_per_kcycle %0d", drain_words);
      end
      if (flags[FLAG_LOOP] && cycle == int'(params[21]))
        report_loop();
      if (port_params[0][PORT_THROUGHPUT] && cycle == int'(port_params[2]))
        report_throughput();
      if (flags[FLAG_RESIDUAL] && cycle == int'(params[23]))
        report_residual();
      if (flags[FLAG_HOLDS] && cycle == int'(params[26])) begin
        $display("bench: %0d cycles of cfg_in_ready low behind held pilot writes in cycles %0d to %0d", holds, int'(params[25]),
                 int'(params[26]));
        if (holds == 0)
          fail("no pilot write was held in the collision window");
      end

      // apply the core entry and the configuration source
      wait_until(edge_ps + 1000);
      entry = core_mem[cycle < core_count ? cycle : core_count - 1];
      if (entry[0] && !rst_core_n)
        core_released = cycle;
      if (entry[0] && !core_was_released && cycle > 0)
        core_was_released = 1'b1;
      rst_core_n = entry[0];
      dec_ready = entry[1];
      cfg_out_ready = entry[2];
      rst_tx_n = entry[3];
      if (sample_cfg_accept)
        cfg_source++;
      if (cfg_source < cfg_count && int'(cfg_mem[cfg_source][65:34]) <= cycle) begin
        word = cfg_mem[cfg_source];
        cfg_in_valid = 1'b1;
        cfg_in_first = word[33];
        cfg_in_last = word[32];
        cfg_in_data = word[31:0];
      end else begin
        cfg_in_valid = 1'b0;
      end

      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0)
        $display("bench: cycle %0d, %0d of %0d decoder words, %0d of %0d cfg_out words, %0d errors", cycle, dec_index,
                 expect_dec_count, cfg_index, expect_cfg_count, errors);

      wait_until(edge_ps + core_period / 2);
      clk_core = 1'b0;
    end

    if (flags[FLAG_DRAIN] && int'(params[19]) + 1020 >= run_cycles)
      fail("drain window ends after the run");
    if (flags[FLAG_LOOP] && int'(params[21]) >= run_cycles)
      fail("loop figure window ends after the run");
    finish_run();
  end

  // watchdog on simulated time
  initial begin
    wait (loaded);
    wait_until(core_first + longint'(run_cycles + 100) * core_period);
    $display("BENCH FAIL watchdog: the run did not end by core cycle %0d", run_cycles + 100);
    $finish;
  end

endmodule
