// Four-state reset check of the lane FIFOs and deskew

`timescale 1ns/1ps

// Icarus cannot read the kit's SRAM model, which uses its memory before
// declaring it. This stand-in keeps the kit's timing: inputs registered at
// the rising edge, write and read at the falling edge, data 1 ns later.
module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter VERBOSE = 1
) (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output     [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        csb0_q;
  reg        csb1_q;
  reg [8:0]  addr0_q;
  reg [8:0]  addr1_q;
  reg [31:0] din0_q;

  assign dout0 = 32'bx;

  always @(posedge clk0) begin
    csb0_q <= csb0 | web0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_q) mem[addr0_q] <= din0_q;
  end

  always @(negedge clk1) begin
    if (!csb1_q) dout1 <= #1 mem[addr1_q];
  end

endmodule

module tb_xcheck;

  reg               clk_core = 1'b0;
  reg  [3:0]        lane_clk = 4'b0;
  reg               rst_core_in_n = 1'bx;
  reg  [3:0]        rst_lane_in_n = 4'bx;
  reg  [3:0][23:0]  lane_data = '0;
  reg  [3:0]        lane_valid = '0;
  reg  [3:0]        lane_marker = '0;
  integer           symbol [0:3];

  wire              core_rst_n;
  wire [3:0]        lane_rst_n;
  wire [3:0]        fifo_not_empty;
  wire [3:0]        fifo_rd_en;
  wire [3:0][24:0]  fifo_word;
  wire [3:0]        fifo_word_valid;
  wire [3:0]        lane_active;
  wire [3:0]        fifo_overrun;
  wire [3:0]        ram_wr_en;
  wire [3:0][8:0]   ram_wr_addr;
  wire [3:0][31:0]  ram_wr_data;
  wire              ram_rd_en;
  wire [3:0][8:0]   ram_rd_addr;
  wire [3:0][31:0]  ram_rd_data;
  wire [3:0][24:0]  ram_rd_word;
  wire              sample_valid;
  wire              restart;
  wire              locked;
  wire [9:0]        skew;
  wire              align_error;

  // clocks near their rates, at odd phases
  always #5.5555 clk_core = ~clk_core;
  always #4.9990 lane_clk[0] = ~lane_clk[0];
  always #5.0003 lane_clk[1] = ~lane_clk[1];
  always #4.9991 lane_clk[2] = ~lane_clk[2];
  always #5.0007 lane_clk[3] = ~lane_clk[3];

  reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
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

    // send six words in eight, markers every 1,024 symbols
    always @(posedge lane_clk[lane]) begin
      if (($random & 7) < 6) begin
        lane_valid[lane] <= 1'b1;
        lane_marker[lane] <= (symbol[lane] % 1024) == 0;
        lane_data[lane] <= symbol[lane];
        symbol[lane] <= symbol[lane] + 1;
      end else begin
        lane_valid[lane] <= 1'b0;
      end
    end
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
    .advance         (1'b1),
    .dec_ready       (1'b1),
    .room_next       (1'b1),
    .realign         (1'b0),
    .sample_valid    (sample_valid),
    .restart         (restart),
    .locked          (locked),
    .skew            (skew),
    .align_error     (align_error)
  );

  // Check every control output on every core edge outside a core reset
  wire [31:0] control = {fifo_not_empty, fifo_rd_en, fifo_word_valid, lane_active, fifo_overrun,
                         ram_wr_en, ram_rd_en, sample_valid, restart, locked, align_error};
  integer unknown = 0;
  integer checked = 0;
  reg     checking = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if (^{control, skew, ram_wr_addr, ram_rd_addr} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 5) $display("%t unknown control output %b", $time, control);
      end
    end
  end

  initial begin
    symbol[0] = 1000;
    symbol[1] = 700;
    symbol[2] = 900;
    symbol[3] = 500;

    // power up with both resets asserted
    #1 rst_core_in_n = 1'b0;
    rst_lane_in_n = 4'b0000;
    #150 rst_lane_in_n = 4'b1111;
    #37 rst_core_in_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge clk_core);
    checking = 1'b1;
    #20000 $display("after power-up: locked %b, skew %0d", locked, skew);

    // reset lane 2 alone
    #3.3 rst_lane_in_n[2] = 1'b0;
    #120 rst_lane_in_n[2] = 1'b1;
    #15000 $display("after the lane reset: locked %b, skew %0d", locked, skew);

    // reset the core alone
    #2.1 rst_core_in_n = 1'b0;
    checking = 1'b0;
    #130 rst_core_in_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge clk_core);
    checking = 1'b1;
    #15000 $display("after the core reset: locked %b, skew %0d", locked, skew);

    if (unknown == 0 && locked === 1'b1) $display("PASS no unknown control output in %0d core cycles", checked);
    else $display("FAIL %0d of %0d core cycles with an unknown control output, locked %b", unknown, checked, locked);
    $finish;
  end

endmodule
