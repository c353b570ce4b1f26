// 256 x 32 SRAM, one read-write port and one read port

module sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_strobe_q;
  logic        rd_strobe_q;
  logic [31:0] p0_rdata_q;
  logic [31:0] rd_data_q;

  // The write mask follows the write enable instead of a constant, whose tie cell would sit
  // in the band with a net round the macro to the mask pins on its far edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 ({4{p0_we}}),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // Register the read strobes. They have no reset because every read
  // request is low while the core is in reset and the clock runs then.
  always_ff @(posedge clk) begin
    p0_strobe_q <= p0_en & ~p0_we;
    rd_strobe_q <= rd_en;
  end

  // Capture each port's data on its registered strobe only
  always_ff @(posedge clk) begin
    if (p0_strobe_q) begin
      p0_rdata_q <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_strobe_q) begin
      rd_data_q <= macro_dout1;
    end
  end

  assign p0_rdata = p0_rdata_q;
  assign rd_data = rd_data_q;

endmodule
