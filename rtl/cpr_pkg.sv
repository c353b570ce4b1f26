// Gannat-CPR shared constants

package cpr_pkg;

  // configuration reset values
  localparam logic [15:0] LOOP_CM_RESET = 16'h6_8_4_8;
  localparam logic [15:0] LOOP_DM_RESET = 16'h6_8_4_8;
  localparam logic [3:0]  LMS_STEP_RESET = 4'd8;
  localparam logic [15:0] ACQ_LENGTH_RESET = 16'd256;

endpackage
