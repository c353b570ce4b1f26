// Rotation of the cross-path canceller taps

module tap_rotator #(
  parameter int CANCEL_TAPS = 3
) (
  input  logic                              clk_s8,
  input  logic                              clk_s0,
  input  logic [3:0][CANCEL_TAPS-1:0][17:0] tap,
  input  logic [11:0]                       cosine,
  input  logic [11:0]                       sine,
  output logic [3:0][CANCEL_TAPS-1:0][17:0] rotated_tap_s0_q
);

  // Taps 1 and 2 of each victim couple the other path. A victim of path A
  // sees them turned by minus twice the differential-mode phase, a victim of
  // path B by plus that angle. The top 6 bits of the phasor serve, because a
  // tap is small: for a tap of 0.1 the error stays within a few sample steps,
  // far below the residue of the tentative decisions.
  for (genvar victim = 0; victim < 4; victim++) begin : g_victim
    for (genvar index = 0; index < CANCEL_TAPS; index++) begin : g_tap
      if (index == 1 || index == 2) begin : g_cross
        logic [8:0] unused_i;
        logic [8:0] unused_q;
        logic [8:0] rotated_i;
        logic [8:0] rotated_q;

        derotator #(
          .IN_BITS     (9),
          .PHASOR_BITS (6),
          .OUT_BITS    (9),
          .OUT_SHIFT   (5),
          .CONJUGATE   (victim >= 2)
        ) u_rotation (
          .clk_s8     (clk_s8),
          .clk_s0     (clk_s0),
          .in_i       (tap[victim][index][17:9]),
          .in_q       (tap[victim][index][8:0]),
          .cosine     (cosine[11:6]),
          .sine       (sine[11:6]),
          .out_i      (unused_i),
          .out_q      (unused_q),
          .out_i_s0_q (rotated_i),
          .out_q_s0_q (rotated_q)
        );

        assign rotated_tap_s0_q[victim][index] = {rotated_i, rotated_q};
      end else begin : g_same
        assign rotated_tap_s0_q[victim][index] = '0;
      end
    end
  end

endmodule
