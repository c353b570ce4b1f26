// Control unit bench

`timescale 1ns/1ps

module control_tb #(
  // Nonzero only to check the bench: the port compares a wrong read address.
  parameter logic [7:0] HOLD_ADDR_XOR = 8'h00
);

  logic         clk;
  logic         rst_n;
  logic         clk_tx;
  logic         rst_tx_n;

  logic [31:0]  cfg_in_data;
  logic         cfg_in_first;
  logic         cfg_in_last;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_first;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready;

  logic         reg_wr_en;
  logic         reg_rd_en;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [1:0]   pilot_p0_en;
  logic         pilot_p0_we;
  logic [7:0]   pilot_p0_addr;
  logic [31:0]  pilot_p0_wdata;
  logic [31:0]  pilot_p0_rdata0;
  logic [31:0]  pilot_p0_rdata1;
  logic         pilot_rd_req;
  logic         pilot_rd_en;
  logic [7:0]   pilot_rd_addr;
  logic [31:0]  pilot_rd_data0;
  logic [31:0]  pilot_rd_data1;
  logic         cfg_error;

  logic [1:0]   qam_order;
  logic [15:0]  loop_cm;
  logic [15:0]  loop_dm;
  logic [5:0]   detect_sel;
  logic [3:0]   lms_step;
  logic         lms_enable;
  logic         cancel_enable;
  logic [15:0]  acq_length;
  logic         acq_length_zero;
  logic         realign;
  logic         reacquire;
  logic         locked;
  logic         tracking;
  logic         align_error;
  logic [3:0]   overrun;
  logic [9:0]   skew;
  logic [15:0]  cm_freq;
  logic [15:0]  dm_freq;

  logic         in_valid;
  logic [127:0] in_word;
  logic [127:0] dec_data;
  logic         dec_valid;
  logic         dec_ready;
  logic         advance;
  logic         advance_next;

  logic [143:0] tx_in;
  logic [143:0] tx_out;

  // units under test
  cfg_port u_cfg_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_first    (cfg_in_first),
    .cfg_in_last     (cfg_in_last),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_first   (cfg_out_first),
    .cfg_out_last    (cfg_out_last),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .reg_wr_en       (reg_wr_en),
    .reg_rd_en       (reg_rd_en),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .pilot_p0_en     (pilot_p0_en),
    .pilot_p0_we     (pilot_p0_we),
    .pilot_p0_addr   (pilot_p0_addr),
    .pilot_p0_wdata  (pilot_p0_wdata),
    .pilot_p0_rdata0 (pilot_p0_rdata0),
    .pilot_p0_rdata1 (pilot_p0_rdata1),
    .pilot_rd_en     (pilot_rd_en),
    .pilot_rd_addr   (pilot_rd_addr ^ HOLD_ADDR_XOR),
    .cfg_error       (cfg_error)
  );

  cfg_regs u_cfg_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .qam_order     (qam_order),
    .loop_cm       (loop_cm),
    .loop_dm       (loop_dm),
    .detect_sel    (detect_sel),
    .lms_step      (lms_step),
    .lms_enable    (lms_enable),
    .cancel_enable (cancel_enable),
    .acq_length    (acq_length),
    .acq_length_zero (acq_length_zero),
    .realign       (realign),
    .reacquire     (reacquire),
    .locked        (locked),
    .tracking      (tracking),
    .align_error   (align_error),
    .overrun       (overrun),
    .cfg_error     (cfg_error),
    .skew          (skew),
    .cm_freq       (cm_freq),
    .dm_freq       (dm_freq)
  );

  dec_port u_dec_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_word      (in_word),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .advance      (advance),
    .advance_next (advance_next)
  );

  tx_pipe u_tx_pipe (
    .clk    (clk_tx),
    .rst_n  (rst_tx_n),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // pilot tables with the kit's macro model
  sram_256x32 u_pilot_ram0 (
    .clk      (clk),
    .p0_en    (pilot_p0_en[0]),
    .p0_we    (pilot_p0_we),
    .p0_addr  (pilot_p0_addr),
    .p0_wdata (pilot_p0_wdata),
    .p0_rdata (pilot_p0_rdata0),
    .rd_en    (pilot_rd_en),
    .rd_addr  (pilot_rd_addr),
    .rd_data  (pilot_rd_data0)
  );

  sram_256x32 u_pilot_ram1 (
    .clk      (clk),
    .p0_en    (pilot_p0_en[1]),
    .p0_we    (pilot_p0_we),
    .p0_addr  (pilot_p0_addr),
    .p0_wdata (pilot_p0_wdata),
    .p0_rdata (pilot_p0_rdata1),
    .rd_en    (pilot_rd_en),
    .rd_addr  (pilot_rd_addr),
    .rd_data  (pilot_rd_data1)
  );

  // issue detector reads as the pilot reader does
  assign pilot_rd_en = pilot_rd_req & advance & advance_next;

  // clocks with edges that never meet
  initial begin
    clk = 1'b0;
    forever begin
      #5.556 clk = 1'b1;
      #5.555 clk = 1'b0;
    end
  end

  initial begin
    clk_tx = 1'b0;
    #2.345;
    forever begin
      #5.0 clk_tx = 1'b1;
      #5.0 clk_tx = 1'b0;
    end
  end

  // core stimulus and responses
  integer stim_file;
  integer resp_file;
  integer fields;
  integer cycle;
  string  stim_path;
  string  resp_path;
  string  tx_stim_path;
  string  tx_resp_path;
  logic   core_done;
  logic   tx_done;

  initial begin
    core_done = 1'b0;
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $fatal(1, "no +stim= file given");
    end
    if (!$value$plusargs("resp=%s", resp_path)) begin
      $fatal(1, "no +resp= file given");
    end
    stim_file = $fopen(stim_path, "r");
    resp_file = $fopen(resp_path, "w");
    if (stim_file == 0 || resp_file == 0) begin
      $fatal(1, "cannot open %s or %s", stim_path, resp_path);
    end
    rst_n = 1'b0;
    cfg_in_data = '0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b0;
    pilot_rd_req = 1'b0;
    pilot_rd_addr = '0;
    dec_ready = 1'b0;
    in_valid = 1'b0;
    in_word = '0;
    locked = 1'b0;
    tracking = 1'b0;
    align_error = 1'b0;
    overrun = '0;
    skew = '0;
    cm_freq = '0;
    dm_freq = '0;
    cycle = 0;
    @(posedge clk);
    forever begin
      // apply one cycle's inputs 1 ns after the edge
      #1.0;
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid, cfg_out_ready,
                       pilot_rd_req, pilot_rd_addr, dec_ready, in_valid, in_word,
                       locked, tracking, align_error, overrun, skew, cm_freq, dm_freq);
      if (fields != 18) begin
        break;
      end

      // sample every output just before the next edge
      #9.9;
      $fwrite(resp_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h ",
              cfg_in_ready, cfg_out_data, cfg_out_first, cfg_out_last, cfg_out_valid, cfg_error,
              reg_wr_en, reg_rd_en, reg_addr, reg_wdata, reg_rdata,
              pilot_p0_en, pilot_p0_we, pilot_p0_addr, pilot_p0_wdata,
              pilot_p0_rdata0, pilot_p0_rdata1, pilot_rd_en, pilot_rd_data0, pilot_rd_data1);
      $fwrite(resp_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              qam_order, loop_cm, loop_dm, detect_sel, lms_step, lms_enable, cancel_enable,
              acq_length, realign, reacquire, dec_data, dec_valid, advance, advance_next);
      // check the zero flag that is loaded with ACQ_LENGTH
      if (acq_length_zero != (acq_length == 16'd0)) begin
        $error("cycle %0d: acq_length_zero is %b with ACQ_LENGTH %h", cycle, acq_length_zero, acq_length);
      end
      cycle = cycle + 1;
      @(posedge clk);
    end
    $fclose(resp_file);
    $display("core: %0d cycles", cycle);
    core_done = 1'b1;
  end

  // transmit stimulus and responses
  integer tx_stim_file;
  integer tx_resp_file;
  integer tx_fields;
  integer tx_cycle;

  initial begin
    tx_done = 1'b0;
    if (!$value$plusargs("tx_stim=%s", tx_stim_path)) begin
      $fatal(1, "no +tx_stim= file given");
    end
    if (!$value$plusargs("tx_resp=%s", tx_resp_path)) begin
      $fatal(1, "no +tx_resp= file given");
    end
    tx_stim_file = $fopen(tx_stim_path, "r");
    tx_resp_file = $fopen(tx_resp_path, "w");
    if (tx_stim_file == 0 || tx_resp_file == 0) begin
      $fatal(1, "cannot open %s or %s", tx_stim_path, tx_resp_path);
    end
    rst_tx_n = 1'b0;
    tx_in = '0;
    tx_cycle = 0;
    @(posedge clk_tx);
    forever begin
      #1.0;
      tx_fields = $fscanf(tx_stim_file, "%h %h\n", rst_tx_n, tx_in);
      if (tx_fields != 2) begin
        break;
      end
      #8.8;
      $fwrite(tx_resp_file, "%h\n", tx_out);
      tx_cycle = tx_cycle + 1;
      @(posedge clk_tx);
    end
    $fclose(tx_resp_file);
    $display("transmit: %0d cycles", tx_cycle);
    tx_done = 1'b1;
  end

  initial begin
    wait (core_done && tx_done);
    $finish;
  end

endmodule
