// SRAM simulation models

// These models replace the kit's SRAM models in the testbench and in the netlist
// runs. They keep the kit model's timing (inputs registered at the rising edge,
// dout unknown one time unit after every rising edge, write and read at the
// falling edge, read data three time units after it) and print nothing. A read on
// port 1 of the word that port 0 writes in the same cycle is undefined in the
// macro. The kit's model returns one of the two words, which hides such a
// collision, so this one returns the inverted write data instead.

`timescale 1ns/1ps

module sram_1rw1r_model #(
  parameter ADDR_WIDTH = 9
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  reg [31:0]           mem [0:(1 << ADDR_WIDTH) - 1];
  reg                  csb0_q;
  reg                  web0_q;
  reg [3:0]            wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [31:0]           din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;
  reg [31:0]           word1;

  // register the inputs and drop the old data
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #1 32'bx;
  end

  // read port 1 before the write of the same edge
  always @(negedge clk1) begin
    if (!csb1_q) begin
      word1 = mem[addr1_q];
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        word1 = ~din0_q;
      dout1 <= #3 word1;
    end
  end

  // write and read port 0
  always @(negedge clk0) begin
    #0;
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] = din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] = din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] = din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= #3 mem[addr0_q];
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter VERBOSE = 1
) (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDR_WIDTH(9)) u_model (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter VERBOSE = 1
) (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDR_WIDTH(8)) u_model (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);

endmodule
