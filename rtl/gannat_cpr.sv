// Gannat-CPR top level

module gannat_cpr #(
  parameter int CANCEL_TAPS = 3
) (
  // lane 0
  input  logic         rxl_clk0,
  input  logic         rst_rxl0_n,
  input  logic [23:0]  rxl_data0,
  input  logic         rxl_valid0,
  input  logic         rxl_marker0,

  // lane 1
  input  logic         rxl_clk1,
  input  logic         rst_rxl1_n,
  input  logic [23:0]  rxl_data1,
  input  logic         rxl_valid1,
  input  logic         rxl_marker1,

  // lane 2
  input  logic         rxl_clk2,
  input  logic         rst_rxl2_n,
  input  logic [23:0]  rxl_data2,
  input  logic         rxl_valid2,
  input  logic         rxl_marker2,

  // lane 3
  input  logic         rxl_clk3,
  input  logic         rst_rxl3_n,
  input  logic [23:0]  rxl_data3,
  input  logic         rxl_valid3,
  input  logic         rxl_marker3,

  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // decoder stream
  output logic [127:0] dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,

  // configuration stream
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_first,
  input  logic         cfg_in_last,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_first,
  output logic         cfg_out_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // transmit pass-through
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  logic [143:0] tx_in,
  output logic [143:0] tx_out,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic [3:0]        lane_clk_in;
  logic [3:0]        lane_rst_in_n;
  logic [3:0][23:0]  lane_data_in;
  logic [3:0]        lane_valid_in;
  logic [3:0]        lane_marker_in;

  logic              core_clk;
  logic              core_rst_n;
  logic [3:0]        lane_clk;
  logic [3:0]        lane_rst_n;
  logic              tx_clk;
  logic              tx_rst_n;

  logic [3:0]        fifo_not_empty;
  logic [3:0]        fifo_rd_en;
  logic [3:0][24:0]  fifo_word;
  logic [3:0]        fifo_word_valid;
  logic [3:0]        lane_active;
  logic [3:0]        fifo_overrun;

  logic [3:0]        ram_wr_en;
  logic [3:0][8:0]   ram_wr_addr;
  logic [3:0][31:0]  ram_wr_data;
  logic              ram_rd_en;
  logic [3:0][8:0]   ram_rd_addr;
  logic [3:0][31:0]  ram_rd_data;
  logic [3:0][24:0]  ram_rd_word;

  logic              advance;
  logic              advance_next;
  logic              room_next;
  logic              sample_with_ready;
  logic              sample_without_ready;
  logic              sample_valid;
  logic              restart;
  logic              locked;
  logic [9:0]        skew;
  logic              align_error;

  logic              pilot_rd_en;
  logic [7:0]        pilot_rd_addr;
  logic [31:0]       pilot_rd_data0;
  logic [31:0]       pilot_rd_data1;
  logic [1:0]        pilot_p0_en;
  logic              pilot_p0_we;
  logic [7:0]        pilot_p0_addr;
  logic [31:0]       pilot_p0_wdata;
  logic [31:0]       pilot_p0_rdata0;
  logic [31:0]       pilot_p0_rdata1;

  logic              reg_wr_en;
  logic              reg_rd_en;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              cfg_error;

  logic [1:0]        qam_order;
  logic [15:0]       loop_cm;
  logic [15:0]       loop_dm;
  logic [3:0][7:0]   loop_cm_mantissas;
  logic [3:0][7:0]   loop_dm_mantissas;
  logic [5:0]        detect_sel;
  logic [3:0]        lms_step;
  logic              lms_enable;
  logic              cancel_enable;
  logic [15:0]       acq_length;
  logic              acq_length_zero;
  logic              acq_length_zero_next;
  logic              realign;
  logic              reacquire;

  logic              out_valid;
  logic [127:0]      out_word;
  logic              tracking;
  logic [15:0]       cm_freq;
  logic [15:0]       dm_freq;

  // group lane ports
  assign lane_clk_in = {rxl_clk3, rxl_clk2, rxl_clk1, rxl_clk0};
  assign lane_rst_in_n = {rst_rxl3_n, rst_rxl2_n, rst_rxl1_n, rst_rxl0_n};
  assign lane_data_in = {rxl_data3, rxl_data2, rxl_data1, rxl_data0};
  assign lane_valid_in = {rxl_valid3, rxl_valid2, rxl_valid1, rxl_valid0};
  assign lane_marker_in = {rxl_marker3, rxl_marker2, rxl_marker1, rxl_marker0};

  // tie scan outputs until chains are stitched
  assign scan_out = '0;

  // core clock and reset
  clock_mux u_clk_mux_core (
    .func_clk  (clk_core),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  reset_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // transmit clock and reset
  clock_mux u_clk_mux_tx (
    .func_clk  (clk_tx),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clk)
  );

  reset_sync u_rst_sync_tx (
    .clk       (tx_clk),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  // lane clocks, resets and elastic buffers
  clock_mux u_clk_mux_rxl0 (
    .func_clk  (lane_clk_in[0]),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[0])
  );

  clock_mux u_clk_mux_rxl1 (
    .func_clk  (lane_clk_in[1]),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[1])
  );

  clock_mux u_clk_mux_rxl2 (
    .func_clk  (lane_clk_in[2]),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[2])
  );

  clock_mux u_clk_mux_rxl3 (
    .func_clk  (lane_clk_in[3]),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[3])
  );

  reset_sync u_rst_sync_rxl0 (
    .clk       (lane_clk[0]),
    .rst_in_n  (lane_rst_in_n[0]),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[0])
  );

  reset_sync u_rst_sync_rxl1 (
    .clk       (lane_clk[1]),
    .rst_in_n  (lane_rst_in_n[1]),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[1])
  );

  reset_sync u_rst_sync_rxl2 (
    .clk       (lane_clk[2]),
    .rst_in_n  (lane_rst_in_n[2]),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[2])
  );

  reset_sync u_rst_sync_rxl3 (
    .clk       (lane_clk[3]),
    .rst_in_n  (lane_rst_in_n[3]),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[3])
  );

  lane_fifo u_lane_fifo0 (
    .wr_clk        (lane_clk[0]),
    .wr_rst_n      (lane_rst_n[0]),
    .in_data       (lane_data_in[0]),
    .in_valid      (lane_valid_in[0]),
    .in_marker     (lane_marker_in[0]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_en         (fifo_rd_en[0]),
    .flush         (restart),
    .rd_word       (fifo_word[0]),
    .rd_word_valid (fifo_word_valid[0]),
    .not_empty     (fifo_not_empty[0]),
    .lane_active   (lane_active[0]),
    .overrun       (fifo_overrun[0])
  );

  lane_fifo u_lane_fifo1 (
    .wr_clk        (lane_clk[1]),
    .wr_rst_n      (lane_rst_n[1]),
    .in_data       (lane_data_in[1]),
    .in_valid      (lane_valid_in[1]),
    .in_marker     (lane_marker_in[1]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_en         (fifo_rd_en[1]),
    .flush         (restart),
    .rd_word       (fifo_word[1]),
    .rd_word_valid (fifo_word_valid[1]),
    .not_empty     (fifo_not_empty[1]),
    .lane_active   (lane_active[1]),
    .overrun       (fifo_overrun[1])
  );

  lane_fifo u_lane_fifo2 (
    .wr_clk        (lane_clk[2]),
    .wr_rst_n      (lane_rst_n[2]),
    .in_data       (lane_data_in[2]),
    .in_valid      (lane_valid_in[2]),
    .in_marker     (lane_marker_in[2]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_en         (fifo_rd_en[2]),
    .flush         (restart),
    .rd_word       (fifo_word[2]),
    .rd_word_valid (fifo_word_valid[2]),
    .not_empty     (fifo_not_empty[2]),
    .lane_active   (lane_active[2]),
    .overrun       (fifo_overrun[2])
  );

  lane_fifo u_lane_fifo3 (
    .wr_clk        (lane_clk[3]),
    .wr_rst_n      (lane_rst_n[3]),
    .in_data       (lane_data_in[3]),
    .in_valid      (lane_valid_in[3]),
    .in_marker     (lane_marker_in[3]),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_en         (fifo_rd_en[3]),
    .flush         (restart),
    .rd_word       (fifo_word[3]),
    .rd_word_valid (fifo_word_valid[3]),
    .not_empty     (fifo_not_empty[3]),
    .lane_active   (lane_active[3]),
    .overrun       (fifo_overrun[3])
  );

  // marker search and lock-step read
  deskew_ctrl u_deskew (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .fifo_not_empty       (fifo_not_empty),
    .fifo_rd_en           (fifo_rd_en),
    .fifo_word            (fifo_word),
    .fifo_word_valid      (fifo_word_valid),
    .lane_active          (lane_active),
    .fifo_overrun         (fifo_overrun),
    .ram_wr_en            (ram_wr_en),
    .ram_wr_addr          (ram_wr_addr),
    .ram_wr_data          (ram_wr_data),
    .ram_rd_en            (ram_rd_en),
    .ram_rd_addr          (ram_rd_addr),
    .ram_rd_word          (ram_rd_word),
    .advance              (advance),
    .dec_ready            (dec_ready),
    .room_next            (room_next),
    .realign              (realign),
    .sample_valid         (sample_valid),
    .sample_with_ready    (sample_with_ready),
    .sample_without_ready (sample_without_ready),
    .restart              (restart),
    .locked               (locked),
    .skew                 (skew),
    .align_error          (align_error)
  );

  // lane delay lines
  sram_512x32 u_deskew_ram0 (
    .clk     (core_clk),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0])
  );

  sram_512x32 u_deskew_ram1 (
    .clk     (core_clk),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1])
  );

  sram_512x32 u_deskew_ram2 (
    .clk     (core_clk),
    .wr_en   (ram_wr_en[2]),
    .wr_addr (ram_wr_addr[2]),
    .wr_data (ram_wr_data[2]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr[2]),
    .rd_data (ram_rd_data[2])
  );

  sram_512x32 u_deskew_ram3 (
    .clk     (core_clk),
    .wr_en   (ram_wr_en[3]),
    .wr_addr (ram_wr_addr[3]),
    .wr_data (ram_wr_data[3]),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr[3]),
    .rd_data (ram_rd_data[3])
  );

  assign ram_rd_word[0] = ram_rd_data[0][24:0];
  assign ram_rd_word[1] = ram_rd_data[1][24:0];
  assign ram_rd_word[2] = ram_rd_data[2][24:0];
  assign ram_rd_word[3] = ram_rd_data[3][24:0];

  // pilot tables
  sram_256x32 u_pilot_ram0 (
    .clk      (core_clk),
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
    .clk      (core_clk),
    .p0_en    (pilot_p0_en[1]),
    .p0_we    (pilot_p0_we),
    .p0_addr  (pilot_p0_addr),
    .p0_wdata (pilot_p0_wdata),
    .p0_rdata (pilot_p0_rdata1),
    .rd_en    (pilot_rd_en),
    .rd_addr  (pilot_rd_addr),
    .rd_data  (pilot_rd_data1)
  );

  // phase loop, derotators, canceller and slicers
  cpr_datapath #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) u_datapath (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .advance_next         (advance_next),
    .sample_valid         (sample_valid),
    .dec_ready            (dec_ready),
    .sample_with_ready    (sample_with_ready),
    .sample_without_ready (sample_without_ready),
    .lane_word            (ram_rd_word),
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

  // configuration packets and registers
  cfg_port u_cfg_port (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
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
    .pilot_rd_addr   (pilot_rd_addr),
    .cfg_error       (cfg_error)
  );

  cfg_regs u_cfg_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_wr_en            (reg_wr_en),
    .reg_rd_en            (reg_rd_en),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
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
    .realign              (realign),
    .reacquire            (reacquire),
    .locked               (locked),
    .tracking             (tracking),
    .align_error          (align_error),
    .overrun              (fifo_overrun),
    .cfg_error            (cfg_error),
    .skew                 (skew),
    .cm_freq              (cm_freq),
    .dm_freq              (dm_freq)
  );

  // decoder stream
  dec_port u_dec_port (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_valid     (out_valid),
    .in_word      (out_word),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .advance      (advance),
    .advance_next (advance_next),
    .room_next    (room_next)
  );

  // transmit pass-through
  tx_pipe u_tx_pipe (
    .clk    (tx_clk),
    .rst_n  (tx_rst_n),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
