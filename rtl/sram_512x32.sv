// 512 x 32 SRAM, one write port and one read port

module sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic        rd_strobe_q;
  logic [31:0] rd_data_q;

  // Port 0 writes every byte, port 1 reads
  // The write mask follows the write enable instead of a constant, whose tie cell would sit
  // in the band with a net round the macro to the mask pins on its far edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 ({4{wr_en}}),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // Register the read strobe. It has no reset because every read request
  // is low while the core is in reset and the clock runs then.
  always_ff @(posedge clk) begin
    rd_strobe_q <= rd_en;
  end

  // Capture the macro output on the registered request only. The macro
  // drives it until shortly after the next edge, so a later pipeline
  // enable would lose it.
  always_ff @(posedge clk) begin
    if (rd_strobe_q) begin
      rd_data_q <= macro_dout;
    end
  end

  assign rd_data = rd_data_q;

endmodule
