// Rotation of the cross-path canceller taps

module tap_rotator #(
  parameter int CANCEL_TAPS = 3
) (
  input  logic                              clk_s8,
  input  logic                              clk_s0,
  input  logic [3:0][CANCEL_TAPS-1:0][21:0] tap,
  input  logic [11:0]                       cosine,
  input  logic [11:0]                       sine,
  output logic [3:0][CANCEL_TAPS-1:0][21:0] rotated_tap_s0_q
);

  // Taps 1 and 2 of each victim couple the other path. A victim of path A
  // sees them turned by minus twice the differential-mode phase, a victim of
  // path B by plus that angle.
  for (genvar victim = 0; victim < 4; victim++) begin : g_victim
    for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_tap
      if (index == 1 || index == 2) begin : g_cross
        derotator #(
          .IN_BITS   (11),
          .OUT_BITS  (11),
          .OUT_SHIFT (11),
          .CONJUGATE (victim >= 2)
        ) u_rotation (
          .clk_s8     (clk_s8),
          .clk_s0     (clk_s0),
          .in_i       (tap[victim][index][21:11]),
          .in_q       (tap[victim][index][10:0]),
          .cosine     (cosine),
          .sine       (sine),
          .out_i_s0_q (rotated_tap_s0_q[victim][index][21:11]),
          .out_q_s0_q (rotated_tap_s0_q[victim][index][10:0])
        );
      end else begin : g_same
        assign rotated_tap_s0_q[victim][index] = '0;
      end
    end
  end

endmodule
