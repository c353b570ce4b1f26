// Square QAM slicer

module qam_slicer (
  input  logic [1:0]  qam_order,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic [4:0]  level_i,
  output logic [4:0]  level_q,
  output logic [7:0]  decision
);

  logic [3:0] index_i;
  logic [3:0] index_q;

  // The level is the top m bits of the axis value, a one and zeros, so it
  // needs no adder. The index is the same bits with the sign inverted.
  function automatic logic [4:0] axis_level(input logic [1:0] order, input logic [11:0] axis);
    logic [4:0] value;
    case (order)
      2'd0: value = {axis[11], 4'b1000};
      2'd1: value = {axis[11:10], 3'b100};
      2'd2: value = {axis[11:9], 2'b10};
      default: value = {axis[11:8], 1'b1};
    endcase
    return value;
  endfunction

  function automatic logic [3:0] axis_index(input logic [1:0] order, input logic [11:0] axis);
    logic [3:0] value;
    case (order)
      2'd0: value = {3'b000, ~axis[11]};
      2'd1: value = {2'b00, ~axis[11], axis[10]};
      2'd2: value = {1'b0, ~axis[11], axis[10:9]};
      default: value = {~axis[11], axis[10:8]};
    endcase
    return value;
  endfunction

  assign level_i = axis_level(qam_order, sample_i);
  assign level_q = axis_level(qam_order, sample_q);
  assign index_i = axis_index(qam_order, sample_i);
  assign index_q = axis_index(qam_order, sample_q);
  assign decision = {index_i, index_q};

endmodule
