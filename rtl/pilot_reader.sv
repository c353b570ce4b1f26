// Pilot index, pilot reads and the acquisition state of the loops

module pilot_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_s8,
  input  logic             clk_s0,
  input  logic             clk_s1,
  input  logic             clk_s2,
  input  logic             advance,
  input  logic             advance_next,
  input  logic             valid_s0,
  input  logic             valid_s1,
  input  logic             valid_s2,
  input  logic [3:0]       lane_marker,
  input  logic             restart,
  input  logic             reacquire,
  input  logic [15:0]      acq_length,
  input  logic             acq_length_zero,
  input  logic             acq_length_zero_next,
  output logic             pilot_rd_en,
  output logic [7:0]       pilot_rd_addr,
  output logic [3:0][7:0]  use_pilot,
  output logic             lms_pilot,
  output logic             detect_apply,
  output logic             tracking
);

  import cpr_pkg::*;

  // pilot index of each symbol, counted at the lane word
  logic       marker;
  logic [7:0] pilot_index_s8_q;
  logic       marker_s8_q;
  logic [7:0] pilot_index_s0_q;
  logic       marker_s0_q;
  logic [7:0] pilot_index_s1_q;
  logic       marker_s1_q;
  logic       marker_s2_q;

  // A word is a marker only if all four lanes mark it. Lanes that disagree
  // raise an alignment error in the deskew, and such a word must not start
  // an acquisition.
  assign marker = &lane_marker;

  always_ff @(posedge clk_s8 or negedge rst_n) begin
    if (!rst_n) begin
      pilot_index_s8_q <= '0;
      marker_s8_q <= 1'b0;
    end else begin
      pilot_index_s8_q <= marker ? 8'd0 : pilot_index_s8_q + 8'd1;
      marker_s8_q <= marker;
    end
  end

  always_ff @(posedge clk_s0 or negedge rst_n) begin
    if (!rst_n) begin
      pilot_index_s0_q <= '0;
      marker_s0_q <= 1'b0;
    end else begin
      pilot_index_s0_q <= pilot_index_s8_q;
      marker_s0_q <= marker_s8_q;
    end
  end

  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      pilot_index_s1_q <= '0;
      marker_s1_q <= 1'b0;
    end else begin
      pilot_index_s1_q <= pilot_index_s0_q;
      marker_s1_q <= marker_s0_q;
    end
  end

  always_ff @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      marker_s2_q <= 1'b0;
    end else begin
      marker_s2_q <= marker_s1_q;
    end
  end

  // Read the pilot of the symbol that enters the stage-2 register at the next
  // edge that advances: the stage-1 symbol when the pipeline advances now,
  // the symbol held in the stage-1 register when it is stalled. Its word is
  // then in the pin register while the symbol is at the detector.
  assign pilot_rd_en = advance_next & (advance ? valid_s0 : valid_s1);
  assign pilot_rd_addr = advance ? pilot_index_s0_q : pilot_index_s1_q;

  // Loop state. In TRACK the preamble flag marks the pilot symbols of a
  // later frame, counted from its marker like those of ACQUIRE. The flag is
  // set only in TRACK, and the select prediction below relies on that.
  logic [1:0]  state_q;
  logic [15:0] acq_count_q;
  logic        preamble_q;
  logic [1:0]  state_next;
  logic [15:0] acq_count_next;
  logic        preamble_next;
  logic        clear;
  logic        mode_pilot;
  logic        mode_decision;

  assign clear = restart | reacquire;

  always_comb begin
    mode_pilot = 1'b0;
    mode_decision = 1'b0;
    if (valid_s2) begin
      case (state_q)
        STATE_WAIT: begin
          mode_pilot = marker_s2_q & ~acq_length_zero;
          mode_decision = marker_s2_q & acq_length_zero;
        end
        STATE_ACQUIRE: begin
          mode_pilot = 1'b1;
        end
        default: begin
          mode_pilot = marker_s2_q ? ~acq_length_zero : preamble_q;
          mode_decision = ~mode_pilot;
        end
      endcase
    end
  end

  assign detect_apply = (mode_pilot | mode_decision) & ~clear;
  assign tracking = (state_q == STATE_TRACK);

  always_comb begin
    state_next = state_q;
    acq_count_next = acq_count_q;
    preamble_next = preamble_q;
    if (clear) begin
      state_next = STATE_WAIT;
      preamble_next = 1'b0;
    end else if (advance && valid_s2) begin
      case (state_q)
        STATE_WAIT: begin
          if (marker_s2_q) begin
            acq_count_next = 16'd1;
            if (acq_length <= 16'd1) begin
              state_next = STATE_TRACK;
            end else begin
              state_next = STATE_ACQUIRE;
            end
          end
        end
        STATE_ACQUIRE: begin
          acq_count_next = acq_count_q + 16'd1;
          if (acq_count_q + 16'd1 >= acq_length) begin
            state_next = STATE_TRACK;
          end
        end
        default: begin
          if (marker_s2_q) begin
            acq_count_next = 16'd1;
            preamble_next = (acq_length > 16'd1);
          end else if (preamble_q) begin
            acq_count_next = acq_count_q + 16'd1;
            if (acq_count_q + 16'd1 >= acq_length) begin
              preamble_next = 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_WAIT;
      acq_count_q <= '0;
      preamble_q <= 1'b0;
    end else begin
      state_q <= state_next;
      acq_count_q <= acq_count_next;
      preamble_q <= preamble_next;
    end
  end

  // Register the reference select a cycle early, eight copies per detector
  // (one for each Booth row), so that stage 3 starts at a flop beside each
  // detector. The copies predict valid_s2 and marker_s2_q from their
  // enables in cpr_datapath, so those enables must not change alone. The zero
  // flag of ACQ_LENGTH is taken from the flag's own next value, because a
  // register write can change it at any edge.
  logic             valid_s2_next;
  logic             marker_s2_next;
  logic             frame_pilot_next;
  logic             use_pilot_next;
  logic [3:0][7:0]  use_pilot_q;
  logic             lms_pilot_q;

  assign valid_s2_next = advance ? valid_s1 : valid_s2;
  assign marker_s2_next = (advance && valid_s1) ? marker_s1_q : marker_s2_q;
  assign frame_pilot_next = marker_s2_next ? ~acq_length_zero_next : preamble_next;
  assign use_pilot_next = valid_s2_next & ((state_next == STATE_ACQUIRE) | frame_pilot_next);

  // Keep the copies as separate flops, because synthesis merges flops with
  // equal inputs back into one.
  for (genvar copy = 0; copy < 4; copy++) begin : g_select
    for (genvar row = 0; row < 8; row++) begin : g_row
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          use_pilot_q[copy][row] <= 1'b0;
        end else begin
          use_pilot_q[copy][row] <= use_pilot_next;
        end
      end
    end
  end

  // one more copy for the LMS reference
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_pilot_q <= 1'b0;
    end else begin
      lms_pilot_q <= use_pilot_next;
    end
  end

  assign use_pilot = use_pilot_q;
  assign lms_pilot = lms_pilot_q;

endmodule
