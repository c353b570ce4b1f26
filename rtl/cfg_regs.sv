// Configuration register file

module cfg_regs
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // configuration fields
  output logic [1:0]      qam_order,
  output logic [15:0]     loop_cm,
  output logic [15:0]     loop_dm,
  output logic [3:0][7:0] loop_cm_mantissas,
  output logic [3:0][7:0] loop_dm_mantissas,
  output logic [5:0]      detect_sel,
  output logic [3:0]      lms_step,
  output logic            lms_enable,
  output logic            cancel_enable,
  output logic [15:0]     acq_length,
  output logic            acq_length_zero,
  output logic            acq_length_zero_next,
  output logic            realign,
  output logic            reacquire,

  // status
  input  logic        locked,
  input  logic        tracking,
  input  logic        align_error,
  input  logic [3:0]  overrun,
  input  logic        cfg_error,
  input  logic [9:0]  skew,
  input  logic [15:0] cm_freq,
  input  logic [15:0] dm_freq
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_LOOP_CM = 12'h002;
  localparam logic [11:0] ADDR_LOOP_DM = 12'h003;
  localparam logic [11:0] ADDR_DETECT = 12'h004;
  localparam logic [11:0] ADDR_LMS = 12'h005;
  localparam logic [11:0] ADDR_ACQ_LENGTH = 12'h006;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SKEW = 12'h009;
  localparam logic [11:0] ADDR_CM_FREQ = 12'h00A;
  localparam logic [11:0] ADDR_DM_FREQ = 12'h00B;
  localparam logic [31:0] ID_VALUE = 32'h4743_5052;

  logic [1:0]  qam_order_q;
  logic        lms_enable_q;
  logic        cancel_enable_q;
  logic        realign_q;
  logic        reacquire_q;
  logic [15:0] loop_cm_q;
  logic [15:0] loop_dm_q;
  logic [1:0]  detect_a_q;
  logic [1:0]  detect_b_q;
  logic [3:0]  lms_step_q;
  logic [15:0] acq_length_q;
  logic        acq_length_zero_q;
  logic        align_error_q;
  logic [3:0]  overrun_q;
  logic        cfg_error_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [11:0] write_addr_q;
  logic [15:0] write_data_q;

  logic        write_control;
  logic        write_loop_cm;
  logic        write_loop_dm;
  logic        write_detect;
  logic        write_lms;
  logic        write_acq_length;
  logic        write_status;
  logic [31:0] read_word;

  // Register the write bus and decode it here, a cycle after the port takes
  // the word, so that the port's path ends in these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= reg_wr_en;
      write_addr_q <= reg_addr;
      write_data_q <= reg_wdata[15:0];
    end
  end

  // decode writes
  assign write_control = write_q & (write_addr_q == ADDR_CONTROL);
  assign write_loop_cm = write_q & (write_addr_q == ADDR_LOOP_CM);
  assign write_loop_dm = write_q & (write_addr_q == ADDR_LOOP_DM);
  assign write_detect = write_q & (write_addr_q == ADDR_DETECT);
  assign write_lms = write_q & (write_addr_q == ADDR_LMS);
  assign write_acq_length = write_q & (write_addr_q == ADDR_ACQ_LENGTH);
  assign write_status = write_q & (write_addr_q == ADDR_STATUS);

  // control fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qam_order_q <= 2'd3;
      lms_enable_q <= 1'b1;
      cancel_enable_q <= 1'b1;
    end else if (write_control) begin
      qam_order_q <= write_data_q[1:0];
      lms_enable_q <= write_data_q[4];
      cancel_enable_q <= write_data_q[5];
    end
  end

  // command pulses last one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_q <= 1'b0;
      reacquire_q <= 1'b0;
    end else begin
      realign_q <= write_control & write_data_q[8];
      reacquire_q <= write_control & write_data_q[9];
    end
  end

  // loop gains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cm_q <= LOOP_CM_RESET;
    end else if (write_loop_cm) begin
      loop_cm_q <= write_data_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_dm_q <= LOOP_DM_RESET;
    end else if (write_loop_dm) begin
      loop_dm_q <= write_data_q[15:0];
    end
  end

  // Keep four copies of each loop's two mantissas beside the register. Each
  // mantissa bit gates one row of a loop filter product, and a copy drives a
  // quarter of the row. A copy holds the mantissas exclusive-ORed with their
  // reset value, so that it resets to zero and needs no slow set flip-flop.
  // The copies are kept apart, since synthesis merges flip-flops with equal
  // inputs back into one.
  localparam logic [7:0] CM_MANTISSA_RESET = {LOOP_CM_RESET[11:8], LOOP_CM_RESET[3:0]};
  localparam logic [7:0] DM_MANTISSA_RESET = {LOOP_DM_RESET[11:8], LOOP_DM_RESET[3:0]};

  logic [3:0][7:0] loop_cm_copy_q;
  logic [3:0][7:0] loop_dm_copy_q;

  for (genvar copy = 0; copy < 4; copy++) begin : g_mantissa_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_cm_copy_q[copy] <= '0;
      end else if (write_loop_cm) begin
        loop_cm_copy_q[copy] <= {write_data_q[11:8], write_data_q[3:0]} ^ CM_MANTISSA_RESET;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_dm_copy_q[copy] <= '0;
      end else if (write_loop_dm) begin
        loop_dm_copy_q[copy] <= {write_data_q[11:8], write_data_q[3:0]} ^ DM_MANTISSA_RESET;
      end
    end

    assign loop_cm_mantissas[copy] = loop_cm_copy_q[copy] ^ CM_MANTISSA_RESET;
    assign loop_dm_mantissas[copy] = loop_dm_copy_q[copy] ^ DM_MANTISSA_RESET;
  end

  // detector assignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_a_q <= 2'd2;
      detect_b_q <= 2'd2;
    end else if (write_detect) begin
      detect_a_q <= write_data_q[1:0];
      detect_b_q <= write_data_q[5:4];
    end
  end

  // LMS step and acquisition length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_step_q <= LMS_STEP_RESET;
    end else if (write_lms) begin
      lms_step_q <= write_data_q[3:0];
    end
  end

  // The zero flag is loaded with the register, so that the detector's reference
  // select in cycle 3 does not wait for a 16-bit compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_length_q <= ACQ_LENGTH_RESET;
      acq_length_zero_q <= (ACQ_LENGTH_RESET == 16'd0);
    end else if (write_acq_length) begin
      acq_length_q <= write_data_q[15:0];
      acq_length_zero_q <= (write_data_q[15:0] == 16'd0);
    end
  end

  // The next zero flag lets the pilot reader register the reference select
  // whole.
  assign acq_length_zero_next = write_acq_length ? (write_data_q[15:0] == 16'd0) : acq_length_zero_q;

  // Sticky status bits. An event in the same cycle as a clearing write
  // wins, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_error_q <= 1'b0;
      overrun_q <= 4'd0;
      cfg_error_q <= 1'b0;
    end else begin
      align_error_q <= align_error | (align_error_q & ~(write_status & write_data_q[4]));
      overrun_q <= overrun | (overrun_q & ~({4{write_status}} & write_data_q[11:8]));
      cfg_error_q <= cfg_error | (cfg_error_q & ~(write_status & write_data_q[12]));
    end
  end

  // select the read word
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CONTROL: read_word = {26'd0, cancel_enable_q, lms_enable_q, 2'd0, qam_order_q};
      ADDR_LOOP_CM: read_word = {16'd0, loop_cm_q};
      ADDR_LOOP_DM: read_word = {16'd0, loop_dm_q};
      ADDR_DETECT: read_word = {26'd0, detect_b_q, 2'd0, detect_a_q};
      ADDR_LMS: read_word = {28'd0, lms_step_q};
      ADDR_ACQ_LENGTH: read_word = {16'd0, acq_length_q};
      ADDR_STATUS: read_word = {19'd0, cfg_error_q, overrun_q, 3'd0, align_error_q, 2'd0, tracking, locked};
      ADDR_SKEW: read_word = {22'd0, skew};
      ADDR_CM_FREQ: read_word = {16'd0, cm_freq};
      ADDR_DM_FREQ: read_word = {16'd0, dm_freq};
      default: read_word = '0;
    endcase
  end

  // hold read data until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (reg_rd_en) begin
      rdata_q <= read_word;
    end
  end

  assign reg_rdata = rdata_q;
  assign qam_order = qam_order_q;
  assign loop_cm = loop_cm_q;
  assign loop_dm = loop_dm_q;
  assign detect_sel = {detect_b_q, 2'd0, detect_a_q};
  assign lms_step = lms_step_q;
  assign lms_enable = lms_enable_q;
  assign cancel_enable = cancel_enable_q;
  assign acq_length = acq_length_q;
  assign acq_length_zero = acq_length_zero_q;
  assign realign = realign_q;
  assign reacquire = reacquire_q;

endmodule
