// Datapath unit testbench

`timescale 1ns/1ps

module tb_datapath #(
  parameter int CANCEL_TAPS = 3
);

  // stimulus word, one a cycle
  localparam int STIMULUS_BITS = 167;

  logic               clk;
  logic               rst_n;
  logic               advance;
  logic               advance_next;
  logic               sample_valid;
  logic               dec_ready;
  logic               sample_with_ready;
  logic               sample_without_ready;
  logic [3:0][24:0]   lane_word;
  logic               restart;
  logic               reacquire;
  logic [1:0]         qam_order;
  logic [15:0]        loop_cm;
  logic [15:0]        loop_dm;
  logic [3:0][7:0]    loop_cm_mantissas;
  logic [3:0][7:0]    loop_dm_mantissas;
  logic [5:0]         detect_sel;
  logic [3:0]         lms_step;
  logic               lms_enable;
  logic               cancel_enable;
  logic [15:0]        acq_length;
  logic               acq_length_zero;
  logic               acq_length_zero_next;
  logic               pilot_rd_en;
  logic [7:0]         pilot_rd_addr;
  logic [31:0]        pilot_rd_data0;
  logic [31:0]        pilot_rd_data1;
  logic               out_valid;
  logic [127:0]       out_word;
  logic               tracking;
  logic [15:0]        cm_freq;
  logic [15:0]        dm_freq;
  logic               pilot_wr_en;
  logic [7:0]         pilot_wr_addr;
  logic [1:0][31:0]   pilot_wr_data;
  logic [31:0]        unused_p0_rdata0;
  logic [31:0]        unused_p0_rdata1;

  cpr_datapath #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .advance              (advance),
    .advance_next         (advance_next),
    .sample_valid         (sample_valid),
    .dec_ready            (dec_ready),
    .sample_with_ready    (sample_with_ready),
    .sample_without_ready (sample_without_ready),
    .lane_word            (lane_word),
    .restart              (restart),
    .pilot_rd_en          (pilot_rd_en),
    .pilot_rd_addr        (pilot_rd_addr),
    .pilot_rd_data0       (pilot_rd_data0),
    .pilot_rd_data1       (pilot_rd_data1),
    .qam_order            (qam_order),
    .loop_cm              (loop_cm),
    .loop_dm              (loop_dm),
    .loop_cm_mantissas    (loop_cm_mantissas),
    .loop_dm_mantissas    (loop_dm_mantissas),
    .detect_sel           (detect_sel),
    .lms_step             (lms_step),
    .lms_enable           (lms_enable),
    .cancel_enable        (cancel_enable),
    .acq_length           (acq_length),
    .acq_length_zero      (acq_length_zero),
    .acq_length_zero_next (acq_length_zero_next),
    .reacquire            (reacquire),
    .out_valid            (out_valid),
    .out_word             (out_word),
    .tracking             (tracking),
    .cm_freq              (cm_freq),
    .dm_freq              (dm_freq)
  );

  // pilot tables in the wrapped kit macros, filled through port 0 first
  sram_256x32 u_pilot_ram0 (
    .clk      (clk),
    .p0_en    (pilot_wr_en),
    .p0_we    (1'b1),
    .p0_addr  (pilot_wr_addr),
    .p0_wdata (pilot_wr_data[0]),
    .p0_rdata (unused_p0_rdata0),
    .rd_en    (pilot_rd_en),
    .rd_addr  (pilot_rd_addr),
    .rd_data  (pilot_rd_data0)
  );

  sram_256x32 u_pilot_ram1 (
    .clk      (clk),
    .p0_en    (pilot_wr_en),
    .p0_we    (1'b1),
    .p0_addr  (pilot_wr_addr),
    .p0_wdata (pilot_wr_data[1]),
    .p0_rdata (unused_p0_rdata1),
    .rd_en    (pilot_rd_en),
    .rd_addr  (pilot_rd_addr),
    .rd_data  (pilot_rd_data1)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Apply one stimulus word, with the next one for the zero flag that
  // ACQ_LENGTH takes at the coming edge. The read strobe reaches the datapath
  // in two forms, one for each level of dec_ready, and dec_ready picks one.
  // The other form is driven inverted, so that a datapath that used it fails.
  task automatic apply(input logic [STIMULUS_BITS-1:0] word, input logic [STIMULUS_BITS-1:0] next_word,
                       input logic ready);
    advance = word[0];
    advance_next = word[1];
    sample_valid = word[2];
    dec_ready = ready;
    sample_with_ready = ready ? word[2] : ~word[2];
    sample_without_ready = ready ? ~word[2] : word[2];
    restart = word[3];
    reacquire = word[4];
    lms_enable = word[5];
    cancel_enable = word[6];
    qam_order = word[8:7];
    detect_sel = word[14:9];
    lms_step = word[18:15];
    loop_cm = word[34:19];
    loop_dm = word[50:35];
    acq_length = word[66:51];
    lane_word = word[166:67];
    acq_length_zero = word[66:51] == 16'd0;
    acq_length_zero_next = next_word[66:51] == 16'd0;
    for (int copy = 0; copy < 4; copy++) begin
      loop_cm_mantissas[copy] = {loop_cm[11:8], loop_cm[3:0]};
      loop_dm_mantissas[copy] = {loop_dm[11:8], loop_dm[3:0]};
    end
  endtask

  string stimulus_path;
  string pilot_path;
  string trace_path;
  int    stimulus_file;
  int    pilot_file;
  int    trace_file;
  int    cycles;
  int    status;
  logic [STIMULUS_BITS-1:0] word;
  logic [STIMULUS_BITS-1:0] next_word;
  logic        have_next;
  logic [63:0] pilot_word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("pilots=%s", pilot_path)
        || !$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "usage: +stimulus=FILE +pilots=FILE +trace=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    pilot_file = $fopen(pilot_path, "r");
    trace_file = $fopen(trace_path, "w");
    if (stimulus_file == 0 || pilot_file == 0 || trace_file == 0) begin
      $fatal(1, "cannot open the stimulus, pilot or trace file");
    end

    // reset, then write the pilot tables while no sample is in flight
    rst_n = 1'b0;
    pilot_wr_en = 1'b0;
    pilot_wr_addr = '0;
    pilot_wr_data = '0;
    apply('0, '0, 1'b1);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      status = $fscanf(pilot_file, "%h\n", pilot_word);
      if (status != 1) begin
        $fatal(1, "pilot file ends at entry %0d", address);
      end
      pilot_wr_en = 1'b1;
      pilot_wr_addr = 8'(address);
      pilot_wr_data = pilot_word;
      @(posedge clk);
      #1;
    end
    pilot_wr_en = 1'b0;
    repeat (4) @(posedge clk);
    #1;

    // one stimulus word a cycle; outputs are logged just before the edge
    cycles = 0;
    have_next = $fscanf(stimulus_file, "%h\n", next_word) == 1;
    while (have_next) begin
      word = next_word;
      have_next = $fscanf(stimulus_file, "%h\n", next_word) == 1;
      if (!have_next) begin
        next_word = word;
      end
      apply(word, next_word, 1'($urandom_range(1)));
      #8;
      $fwrite(trace_file, "%0d %h %h %h %h %h %h %h\n", cycles, out_valid, out_word, tracking, cm_freq,
              dm_freq, pilot_rd_en, pilot_rd_addr);
      @(posedge clk);
      #1;
      cycles++;
      if (cycles % 50000 == 0) begin
        $display("tb_datapath: %0d cycles", cycles);
      end
    end
    $display("tb_datapath: done, %0d cycles", cycles);
    $fclose(trace_file);
    $finish;
  end

endmodule
