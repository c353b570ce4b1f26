// Datapath four-state reset check

`timescale 1ns/1ps

module tb_xcheck;


  logic             clk;
  logic             rst_n;
  logic             advance;
  logic             advance_next;
  logic             sample_valid;
  logic [3:0][24:0] lane_word;
  logic [31:0]      pilot_word;
  logic             pilot_rd_en;
  logic [7:0]       pilot_rd_addr;
  logic             out_valid;
  logic [127:0]     out_word;
  logic             tracking;
  logic [15:0]      cm_freq;
  logic [15:0]      dm_freq;
  int               unknown;
  int               words;
  bit               bad;

  cpr_datapath #(
    .CANCEL_TAPS (4)
  ) u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .advance              (advance),
    .advance_next         (advance_next),
    .sample_valid         (sample_valid),
    .dec_ready            (1'b1),
    .sample_with_ready    (sample_valid),
    .sample_without_ready (sample_valid),
    .lane_word            (lane_word),
    .restart              (1'b0),
    .pilot_rd_en          (pilot_rd_en),
    .pilot_rd_addr        (pilot_rd_addr),
    .pilot_rd_data0       (pilot_word),
    .pilot_rd_data1       (pilot_word),
    .qam_order            (2'd3),
    .loop_cm              (16'h583D),
    .loop_dm              (16'h783B),
    .loop_cm_mantissas    ({4{8'h8D}}),
    .loop_dm_mantissas    ({4{8'h8B}}),
    .detect_sel           (6'h22),
    .lms_step             (4'd1),
    .lms_enable           (1'b1),
    .cancel_enable        (1'b1),
    .acq_length           (16'd4),
    .acq_length_zero      (1'b0),
    .acq_length_zero_next (1'b0),
    .reacquire            (1'b0),
    .out_valid            (out_valid),
    .out_word             (out_word),
    .tracking             (tracking),
    .cm_freq              (cm_freq),
    .dm_freq              (dm_freq)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // count control outputs that are unknown just before each edge after reset
  task automatic check(input int cycle);
    if ($isunknown(out_valid) || $isunknown(tracking) || $isunknown(cm_freq) || $isunknown(dm_freq)
        || $isunknown(pilot_rd_en) || $isunknown(pilot_rd_addr)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("cycle %0d: out_valid %b tracking %b cm_freq %h dm_freq %h pilot_rd_en %b pilot_rd_addr %h",
                 cycle, out_valid, tracking, cm_freq, dm_freq, pilot_rd_en, pilot_rd_addr);
      end
    end
  endtask

  // +bad leaves advance unknown for one cycle, which the check must catch
  initial begin
    bad = $test$plusargs("bad");
    unknown = 0;
    words = 0;
    rst_n = 1'b0;
    advance = 1'b1;
    advance_next = 1'b1;
    sample_valid = 1'b0;
    lane_word = 'x;
    pilot_word = 'x;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // idle after reset, then symbols with a marker, stalls and bubbles
    for (int cycle = 0; cycle < 400; cycle++) begin
      #7 check(cycle);
      @(posedge clk);
      #1;
      advance = (cycle % 23) != 7;
      if (bad && cycle == 100) begin
        advance = 1'bx;
      end
      advance_next = (cycle % 23) != 6;
      sample_valid = (cycle > 20) && advance && advance_next && (cycle % 9 != 0);
      lane_word = sample_valid ? {4{(cycle == 30 ? 1'b1 : 1'b0), 12'(cycle * 37), 12'(cycle * 91)}} : lane_word;
      pilot_word = 32'(cycle * 12345);
      words += out_valid;
    end
    if (unknown == 0 && words > 0) begin
      $display("PASS no control output unknown in 400 cycles after reset, %0d valid words", words);
    end else begin
      $display("FAIL %0d cycles with an unknown control output, %0d valid words", unknown, words);
    end
    $finish;
  end

endmodule
