// Gannat-CPR shared constants

package cpr_pkg;

  // configuration reset values
  // LOOP fields from bit 0: kp mantissa, kp shift, ki mantissa, ki shift
  localparam logic [15:0] LOOP_CM_RESET = 16'h583D;
  localparam logic [15:0] LOOP_DM_RESET = 16'h783B;
  localparam logic [3:0]  LMS_STEP_RESET = 4'd1;
  localparam logic [15:0] ACQ_LENGTH_RESET = 16'd512;

  // datapath widths
  localparam int SAMPLE_BITS = 12;
  localparam int ROTATED_BITS = 13;
  localparam int TAP_BITS = 9;
  localparam int TAP_FRACTION = 12;
  localparam int ACC_BITS = TAP_BITS + TAP_FRACTION;
  localparam int NCO_BITS = 28;
  localparam int FREQ_BITS = 28;
  localparam int FREQ_TO_NCO_SHIFT = 4;
  localparam int ERROR_BITS = 19;
  localparam int ERROR_GAIN_SHIFT = 4;
  localparam int SHIFTED_ERROR_BITS = ERROR_BITS + ERROR_GAIN_SHIFT;

  // loop states
  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_ACQUIRE = 2'd1;
  localparam logic [1:0] STATE_TRACK = 2'd2;

endpackage
