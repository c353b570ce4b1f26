// Carrier-phase datapath: phase loops, derotators, canceller and slicers

module cpr_datapath #(
  parameter int CANCEL_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // pipeline control and samples
  input  logic                  advance,
  input  logic                  advance_next,
  input  logic                  sample_valid,
  input  logic                  dec_ready,
  input  logic                  sample_with_ready,
  input  logic                  sample_without_ready,
  input  logic [3:0][24:0]      lane_word,
  input  logic                  restart,

  // pilot tables
  output logic                  pilot_rd_en,
  output logic [7:0]            pilot_rd_addr,
  input  logic [31:0]           pilot_rd_data0,
  input  logic [31:0]           pilot_rd_data1,

  // configuration
  input  logic [1:0]            qam_order,
  input  logic [15:0]           loop_cm,
  input  logic [15:0]           loop_dm,
  input  logic [3:0][7:0]       loop_cm_mantissas,
  input  logic [3:0][7:0]       loop_dm_mantissas,
  input  logic [5:0]            detect_sel,
  input  logic [3:0]            lms_step,
  input  logic                  lms_enable,
  input  logic                  cancel_enable,
  input  logic [15:0]           acq_length,
  input  logic                  acq_length_zero,
  input  logic                  acq_length_zero_next,
  input  logic                  reacquire,

  // decoder word and status
  output logic                  out_valid,
  output logic [127:0]          out_word,
  output logic                  tracking,
  output logic [15:0]           cm_freq,
  output logic [15:0]           dm_freq
);

  import cpr_pkg::*;

  localparam int TAPS = CANCEL_TAPS;

  // aggressor of tap t of victim v is stream v xor partner(t)
  function automatic logic [1:0] partner(input logic [1:0] index);
    case (index)
      2'd0: return 2'd1;
      2'd1: return 2'd2;
      2'd2: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  // valid bits of the sample and error pipelines
  logic valid_s6_q;
  logic valid_s7_q;
  logic valid_s8_q;
  logic valid_s0_q;
  logic valid_s1_q;
  logic valid_s2_q;
  logic error_valid_s3_q;
  logic error_valid_s4_q;
  logic error_valid_s5_q;
  logic lms_valid_s3_q;
  logic lms_valid_s4_q;
  logic lms_valid_s5_q;
  logic dm_integrate_s3_q;
  logic dm_integrate_s4_q;
  logic detect_apply;
  logic lms_go;
  logic step_with_ready;
  logic step_without_ready;
  logic nco_enable;

  assign lms_go = detect_apply & lms_enable & cancel_enable;
  assign step_with_ready = advance & sample_with_ready;
  assign step_without_ready = advance & sample_without_ready;

  // stage clocks, each gated by advance and the valid bit of its input
  logic clk_advance;
  logic clk_s7;
  logic clk_s8;
  logic clk_s0;
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_error_s4;
  logic clk_error_s5;
  logic clk_dm_freq;
  logic clk_nco;
  logic clk_lms_s3;
  logic clk_lms_s4;
  logic clk_lms_s5;
  logic [3:0][TAPS-1:0] clk_tap;
  logic [1:0] lms_victim_q;
  logic [1:0] lms_slot_q;
  logic [1:0] lms_victim_s3_q;
  logic [1:0] lms_slot_s3_q;
  logic [1:0] lms_victim_s4_q;
  logic [1:0] lms_slot_s4_q;
  logic [1:0] lms_victim_s5_q;
  logic [1:0] lms_slot_s5_q;

  clock_gate u_gate_advance (.clk(clk), .enable(advance), .test_enable(scan_en), .gated_clk(clk_advance));
  clock_gate u_gate_s7 (.clk(clk), .enable(advance & valid_s6_q), .test_enable(scan_en), .gated_clk(clk_s7));
  clock_gate u_gate_s8 (.clk(clk), .enable(advance & valid_s7_q), .test_enable(scan_en), .gated_clk(clk_s8));
  clock_gate u_gate_s0 (.clk(clk), .enable(advance & valid_s8_q), .test_enable(scan_en), .gated_clk(clk_s0));
  clock_gate u_gate_s1 (.clk(clk), .enable(advance & valid_s0_q), .test_enable(scan_en), .gated_clk(clk_s1));
  clock_gate u_gate_s2 (.clk(clk), .enable(advance & valid_s1_q), .test_enable(scan_en), .gated_clk(clk_s2));
  clock_gate u_gate_s3 (.clk(clk), .enable(advance & valid_s2_q), .test_enable(scan_en), .gated_clk(clk_s3));
  clock_gate u_gate_error_s4 (.clk(clk), .enable(advance & error_valid_s3_q), .test_enable(scan_en),
                              .gated_clk(clk_error_s4));
  clock_gate u_gate_error_s5 (.clk(clk), .enable(advance & error_valid_s4_q), .test_enable(scan_en),
                              .gated_clk(clk_error_s5));
  // The differential-mode integrator loads on TRACK symbols only. Through the
  // first preamble it would gather the kick of the start phase and leave
  // ACQUIRE holding several times the true drift.
  clock_gate u_gate_dm_freq (.clk(clk), .enable(advance & dm_integrate_s4_q), .test_enable(scan_en),
                             .gated_clk(clk_dm_freq));
  // The NCO gate opens on a sample or an error. The sample follows dec_ready,
  // and the gate takes its clock early, so dec_ready selects at its last gate.
  late_mux u_nco_enable (
    .select    (dec_ready),
    .when_high (step_with_ready | (advance & error_valid_s5_q)),
    .when_low  (step_without_ready | (advance & error_valid_s5_q)),
    .out       (nco_enable)
  );

  clock_gate u_gate_nco (.clk(clk), .enable(nco_enable), .test_enable(scan_en), .gated_clk(clk_nco));
  clock_gate u_gate_lms_s3 (.clk(clk), .enable(advance & lms_go), .test_enable(scan_en), .gated_clk(clk_lms_s3));
  clock_gate u_gate_lms_s4 (.clk(clk), .enable(advance & lms_valid_s3_q), .test_enable(scan_en),
                            .gated_clk(clk_lms_s4));
  clock_gate u_gate_lms_s5 (.clk(clk), .enable(advance & lms_valid_s4_q), .test_enable(scan_en),
                            .gated_clk(clk_lms_s5));

  for (genvar victim = 0; victim < 4; victim++) begin : g_tap_gate
    for (genvar index = 0; index < TAPS; index++) begin : g_tap
      clock_gate u_gate_tap (
        .clk         (clk),
        .enable      (advance & lms_valid_s5_q & (lms_victim_s5_q == 2'(victim)) & (lms_slot_s5_q == 2'(index))),
        .test_enable (scan_en),
        .gated_clk   (clk_tap[victim][index])
      );
    end
  end

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      valid_s6_q <= 1'b0;
      valid_s7_q <= 1'b0;
      valid_s8_q <= 1'b0;
      valid_s0_q <= 1'b0;
      valid_s1_q <= 1'b0;
      valid_s2_q <= 1'b0;
      error_valid_s3_q <= 1'b0;
      error_valid_s4_q <= 1'b0;
      error_valid_s5_q <= 1'b0;
      dm_integrate_s3_q <= 1'b0;
      dm_integrate_s4_q <= 1'b0;
      lms_valid_s3_q <= 1'b0;
      lms_valid_s4_q <= 1'b0;
      lms_valid_s5_q <= 1'b0;
    end else begin
      valid_s6_q <= sample_valid;
      valid_s7_q <= valid_s6_q;
      valid_s8_q <= valid_s7_q;
      valid_s0_q <= valid_s8_q;
      valid_s1_q <= valid_s0_q;
      valid_s2_q <= valid_s1_q;
      error_valid_s3_q <= detect_apply;
      error_valid_s4_q <= error_valid_s3_q;
      error_valid_s5_q <= error_valid_s4_q;
      dm_integrate_s3_q <= detect_apply & tracking;
      dm_integrate_s4_q <= dm_integrate_s3_q;
      lms_valid_s3_q <= lms_go;
      lms_valid_s4_q <= lms_valid_s3_q;
      lms_valid_s5_q <= lms_valid_s4_q;
    end
  end

  // pilot index, pilot reads and loop state
  logic [3:0]       lane_marker;
  logic [3:0][7:0]  use_pilot;
  logic             lms_pilot;

  for (genvar lane = 0; lane < 4; lane++) begin : g_marker
    assign lane_marker[lane] = lane_word[lane][24];
  end

  pilot_reader u_pilot_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clk_s8               (clk_s8),
    .clk_s0               (clk_s0),
    .clk_s1               (clk_s1),
    .clk_s2               (clk_s2),
    .advance              (advance),
    .advance_next         (advance_next),
    .valid_s0             (valid_s0_q),
    .valid_s1             (valid_s1_q),
    .valid_s2             (valid_s2_q),
    .lane_marker          (lane_marker),
    .restart              (restart),
    .reacquire            (reacquire),
    .acq_length           (acq_length),
    .acq_length_zero      (acq_length_zero),
    .acq_length_zero_next (acq_length_zero_next),
    .pilot_rd_en          (pilot_rd_en),
    .pilot_rd_addr        (pilot_rd_addr),
    .use_pilot            (use_pilot),
    .lms_pilot            (lms_pilot),
    .detect_apply         (detect_apply),
    .tracking             (tracking)
  );

  // path steps of the NCOs: the proportional steps are registered in cycle 5 and
  // are zero without an error; the frequency steps follow the integrators a
  // cycle later
  logic [27:0]      freq_cm_q;
  logic [27:0]      freq_dm_q;
  logic [27:0]      prop_cm_sum;
  logic [27:0]      prop_cm_carry;
  logic [27:0]      prop_dm_sum;
  logic [27:0]      prop_dm_carry;
  logic [27:0]      prop_a_sum;
  logic [27:0]      prop_a_carry;
  logic [27:0]      prop_b_sum;
  logic [27:0]      prop_b_carry;
  logic [27:0]      prop_a;
  logic [27:0]      prop_b;
  logic [27:0]      prop_dm;
  logic [27:0]      prop_a_s5_q;
  logic [27:0]      prop_b_s5_q;
  logic [27:0]      prop_dm_s5_q;
  logic [24:0]      step_a_q;
  logic [24:0]      step_b_q;
  logic [24:0]      step_dm_q;
  logic [23:0]      freq_cm_step;
  logic [23:0]      freq_dm_step;

  // Add the filters' carry-save pairs directly. The difference takes both
  // differential-mode rows inverted and adds the two missing ones as a row.
  carry_save #(
    .WIDTH (28),
    .ROWS  (4)
  ) u_prop_a_rows (
    .rows  ({prop_cm_sum, prop_cm_carry, prop_dm_sum, prop_dm_carry}),
    .sum   (prop_a_sum),
    .carry (prop_a_carry)
  );

  carry_save #(
    .WIDTH (28),
    .ROWS  (5)
  ) u_prop_b_rows (
    .rows  ({prop_cm_sum, prop_cm_carry, ~prop_dm_sum, ~prop_dm_carry, 28'd2}),
    .sum   (prop_b_sum),
    .carry (prop_b_carry)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_prop_a_adder (
    .first    (prop_a_sum),
    .second   (prop_a_carry),
    .carry_in (1'b0),
    .sum      (prop_a)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_prop_b_adder (
    .first    (prop_b_sum),
    .second   (prop_b_carry),
    .carry_in (1'b0),
    .sum      (prop_b)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_prop_dm_adder (
    .first    (prop_dm_sum),
    .second   (prop_dm_carry),
    .carry_in (1'b0),
    .sum      (prop_dm)
  );

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      prop_a_s5_q <= '0;
      prop_b_s5_q <= '0;
      prop_dm_s5_q <= '0;
    end else if (error_valid_s4_q) begin
      prop_a_s5_q <= prop_a;
      prop_b_s5_q <= prop_b;
      prop_dm_s5_q <= prop_dm;
    end else begin
      prop_a_s5_q <= '0;
      prop_b_s5_q <= '0;
      prop_dm_s5_q <= '0;
    end
  end

  assign freq_cm_step = freq_cm_q[27:FREQ_TO_NCO_SHIFT];
  assign freq_dm_step = freq_dm_q[27:FREQ_TO_NCO_SHIFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_a_q <= '0;
      step_b_q <= '0;
      step_dm_q <= '0;
    end else begin
      step_a_q <= 25'(signed'(freq_cm_step)) + 25'(signed'(freq_dm_step));
      step_b_q <= 25'(signed'(freq_cm_step)) - 25'(signed'(freq_dm_step));
      step_dm_q <= 25'(signed'(freq_dm_step));
    end
  end

  // stream NCOs and the differential-mode phase, cycle 6
  logic [3:0][27:0] phase_s6_q;
  logic [27:0]      dm_phase_s6_q;

  for (genvar stream = 0; stream < 4; stream++) begin : g_nco
    logic [24:0] freq_step;
    logic [27:0] prop_step;
    logic [27:0] phase;

    if (stream < 2) begin : g_path_a
      assign freq_step = step_a_q;
      assign prop_step = prop_a_s5_q;
    end else begin : g_path_b
      assign freq_step = step_b_q;
      assign prop_step = prop_b_s5_q;
    end

    stream_nco u_nco (
      .clk                (clk_nco),
      .rst_n              (rst_n),
      .dec_ready          (dec_ready),
      .step_with_ready    (step_with_ready),
      .step_without_ready (step_without_ready),
      .freq_step          (freq_step),
      .prop_step          (prop_step),
      .phase_next         (),
      .phase_s6_q         (phase)
    );

    assign phase_s6_q[stream] = phase;
  end

  logic [27:0] dm_phase_next;

  stream_nco u_dm_nco (
    .clk                (clk_nco),
    .rst_n              (rst_n),
    .dec_ready          (dec_ready),
    .step_with_ready    (step_with_ready),
    .step_without_ready (step_without_ready),
    .freq_step          (step_dm_q),
    .prop_step          (prop_dm_s5_q),
    .phase_next         (dm_phase_next),
    .phase_s6_q         (dm_phase_s6_q)
  );

  // Copy the fifth lookup's index for the LMS phasor, once for each axis of
  // the LMS error. The phasor register of the fifth lookup drives every
  // cross-path tap rotation, so the error rotation takes its coarse phasor
  // from lookups of its own. The copies are kept apart, since synthesis
  // merges flops with equal inputs.
  logic [1:0][9:0] coarse_index_s6_q;

  for (genvar axis = 0; axis < 2; axis++) begin : g_coarse_index
    (* keep *)
    always_ff @(posedge clk_nco or negedge rst_n) begin
      if (!rst_n) begin
        coarse_index_s6_q[axis] <= '0;
      end else begin
        coarse_index_s6_q[axis] <= dm_phase_next[26:17];
      end
    end
  end

  // sine and cosine lookups, cycle 7; the fifth takes twice the differential phase
  logic [4:0][11:0] cosine_s7_q;
  logic [4:0][11:0] sine_s7_q;

  for (genvar stream = 0; stream < 4; stream++) begin : g_lookup
    logic [9:0]  index;
    logic [11:0] cosine;
    logic [11:0] sine;

    assign index = phase_s6_q[stream][27:18];

    sincos_rom u_lookup (
      .clk         (clk_s7),
      .index       (index),
      .cosine_s7_q (cosine),
      .sine_s7_q   (sine)
    );

    assign cosine_s7_q[stream] = cosine;
    assign sine_s7_q[stream] = sine;
  end

  logic [11:0] dm_cosine;
  logic [11:0] dm_sine;

  sincos_rom u_dm_lookup (
    .clk         (clk_s7),
    .index       (dm_phase_s6_q[26:17]),
    .cosine_s7_q (dm_cosine),
    .sine_s7_q   (dm_sine)
  );

  assign cosine_s7_q[4] = dm_cosine;
  assign sine_s7_q[4] = dm_sine;

  // Only the top four bits of each copy are used, and synthesis removes the rest.
  logic [1:0][3:0] coarse_cosine;
  logic [1:0][3:0] coarse_sine;

  for (genvar axis = 0; axis < 2; axis++) begin : g_coarse_lookup
    logic [11:0] cosine;
    logic [11:0] sine;

    sincos_rom u_coarse_lookup (
      .clk         (clk_s7),
      .index       (coarse_index_s6_q[axis]),
      .cosine_s7_q (cosine),
      .sine_s7_q   (sine)
    );

    assign coarse_cosine[axis] = cosine[11:8];
    assign coarse_sine[axis] = sine[11:8];
  end

  // derotators, cycles 8 and 9
  logic [3:0][12:0] y_i;
  logic [3:0][12:0] y_q;
  logic [3:0][12:0] y_i_s0_q;
  logic [3:0][12:0] y_q_s0_q;

  for (genvar stream = 0; stream < 4; stream++) begin : g_derotator
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic [11:0] cosine;
    logic [11:0] sine;
    logic [12:0] out_i;
    logic [12:0] out_q;
    logic [12:0] out_i_s0_q;
    logic [12:0] out_q_s0_q;

    assign in_i = lane_word[stream][23:12];
    assign in_q = lane_word[stream][11:0];
    assign cosine = cosine_s7_q[stream];
    assign sine = sine_s7_q[stream];

    derotator #(
      .IN_BITS     (SAMPLE_BITS),
      .PHASOR_BITS (12),
      .OUT_BITS    (ROTATED_BITS),
      .OUT_SHIFT   (10),
      .CONJUGATE   (1'b0)
    ) u_derotator (
      .clk_s8     (clk_s8),
      .clk_s0     (clk_s0),
      .in_i       (in_i),
      .in_q       (in_q),
      .cosine     (cosine),
      .sine       (sine),
      .out_i      (out_i),
      .out_q      (out_q),
      .out_i_s0_q (out_i_s0_q),
      .out_q_s0_q (out_q_s0_q)
    );

    assign y_i[stream] = out_i;
    assign y_q[stream] = out_q;
    assign y_i_s0_q[stream] = out_i_s0_q;
    assign y_q_s0_q[stream] = out_q_s0_q;
  end

  // cross-path tap rotation, cycles 8 and 9
  logic [3:0][TAPS-1:0][17:0] tap;
  logic [3:0][TAPS-1:0][17:0] rotated_tap_s0_q;

  tap_rotator #(
    .CANCEL_TAPS (TAPS)
  ) u_tap_rotator (
    .clk_s8           (clk_s8),
    .clk_s0           (clk_s0),
    .tap              (tap),
    .cosine           (cosine_s7_q[4]),
    .sine             (sine_s7_q[4]),
    .rotated_tap_s0_q (rotated_tap_s0_q)
  );

  // Slice the derotated samples tentatively in cycle 9, so that cycle 1 starts
  // from registered levels. The canceller takes zero levels while disabled.
  logic [3:0][9:0] tentative;
  logic [3:0][9:0] tentative_s0_q;
  logic [3:0][9:0] previous_level_s1_q;

  function automatic logic [11:0] saturate12(input logic [12:0] value);
    if (value[12] != value[11]) begin
      return {value[12], {11{~value[12]}}};
    end
    return value[11:0];
  endfunction

  for (genvar stream = 0; stream < 4; stream++) begin : g_tentative
    logic [4:0] level_i;
    logic [4:0] level_q;
    logic [7:0] unused_decision;

    qam_slicer u_tentative_slicer (
      .qam_order (qam_order),
      .sample_i  (saturate12(y_i[stream])),
      .sample_q  (saturate12(y_q[stream])),
      .level_i   (level_i),
      .level_q   (level_q),
      .decision  (unused_decision)
    );

    assign tentative[stream] = cancel_enable ? {level_i, level_q} : 10'd0;
  end

  always_ff @(posedge clk_s0) begin
    tentative_s0_q <= tentative;
  end

  // The previous levels feed tap 3 of the very first symbol, so they are reset.
  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      previous_level_s1_q <= '0;
    end else begin
      previous_level_s1_q <= tentative_s0_q;
    end
  end

  // pilots of the four streams, in the macro-pin registers during cycle 3
  logic [3:0][15:0] pilot;

  assign pilot = {pilot_rd_data1[31:16], pilot_rd_data1[15:0], pilot_rd_data0[31:16], pilot_rd_data0[15:0]};

  // cancellers, cycles 1 and 2, with their LMS taps
  logic [3:0][11:0]           z_i_s2_q;
  logic [3:0][11:0]           z_q_s2_q;
  logic [3:0][9:0]            level_s2_q;
  logic [3:0][9:0]            detector_level_s2_q;
  logic [3:0][7:0]            decision_s2_q;
  logic [3:0][9:0]            pilot_level;
  logic [3:0][9:0]            reference_level;
  logic [3:0][9:0]            last_reference_q;
  logic [3:0][TAPS-1:0][9:0]  aggressor_level;
  logic [9:0]                 lms_reference;
  logic [9:0]                 lms_aggressor;
  logic                       lms_cross;
  logic [3:0]                 lms_cross_s3_q;

  for (genvar victim = 0; victim < 4; victim++) begin : g_aggressor
    for (genvar index = 0; index < TAPS; index++) begin : g_tap
      if (index == 3) begin : g_previous
        assign aggressor_level[victim][index] = previous_level_s1_q[2'(victim) ^ partner(2'(index))];
      end else begin : g_current
        assign aggressor_level[victim][index] = tentative_s0_q[2'(victim) ^ partner(2'(index))];
      end
    end
  end

  // LMS references: a pilot symbol takes its pilot, shifted to a level, and
  // any other symbol its final level
  for (genvar stream = 0; stream < 4; stream++) begin : g_reference
    assign pilot_level[stream] = {pilot[stream][15:11], pilot[stream][7:3]};
    assign reference_level[stream] = lms_pilot ? pilot_level[stream] : level_s2_q[stream];
  end

  assign lms_reference = reference_level[lms_victim_q];
  assign lms_aggressor = (lms_slot_q == 2'd3) ? last_reference_q[lms_victim_q ^ 2'd1]
                                              : reference_level[lms_victim_q ^ partner(lms_slot_q)];
  assign lms_cross = (lms_slot_q == 2'd1) || (lms_slot_q == 2'd2);

  xtalk_canceller #(
    .CANCEL_TAPS (TAPS)
  ) u_canceller (
    .rst_n           (rst_n),
    .clk_s1          (clk_s1),
    .clk_s2          (clk_s2),
    .clk_lms_s3      (clk_lms_s3),
    .clk_lms_s4      (clk_lms_s4),
    .clk_lms_s5      (clk_lms_s5),
    .clk_tap         (clk_tap),
    .qam_order       (qam_order),
    .lms_step        (lms_step),
    .y_i             (y_i_s0_q),
    .y_q             (y_q_s0_q),
    .aggressor_level (aggressor_level),
    .rotated_tap     (rotated_tap_s0_q),
    .tap             (tap),
    .z_i             (z_i_s2_q),
    .z_q             (z_q_s2_q),
    .final_level     (level_s2_q),
    .detector_level  (detector_level_s2_q),
    .final_decision  (decision_s2_q),
    .lms_victim      (lms_victim_q),
    .lms_reference   (lms_reference),
    .lms_aggressor   (lms_aggressor),
    .lms_cross       (lms_cross),
    .lms_cross_s3    (lms_cross_s3_q),
    .lms_victim_s4   (lms_victim_s4_q),
    .lms_slot_s4     (lms_slot_s4_q),
    .coarse_cos      (coarse_cosine),
    .coarse_sin      (coarse_sine)
  );

  always_ff @(posedge clk_s3) begin
    last_reference_q <= reference_level;
  end

  // LMS order: the victims in turn, then the next tap
  always_ff @(posedge clk_lms_s3 or negedge rst_n) begin
    if (!rst_n) begin
      lms_victim_q <= 2'd0;
      lms_slot_q <= 2'd0;
      lms_victim_s3_q <= 2'd0;
      lms_slot_s3_q <= 2'd0;
    end else begin
      lms_victim_q <= lms_victim_q + 2'd1;
      if (lms_victim_q == 2'd3) begin
        lms_slot_q <= (lms_slot_q == 2'(TAPS - 1)) ? 2'd0 : lms_slot_q + 2'd1;
      end
      lms_victim_s3_q <= lms_victim_q;
      lms_slot_s3_q <= lms_slot_q;
    end
  end

  // Register the cross-path flag of the LMS symbol, one copy for each term
  // of each axis of the error rotation. The copies are kept apart, since
  // synthesis merges flops with equal inputs.
  for (genvar copy = 0; copy < 4; copy++) begin : g_cross
    (* keep *)
    always_ff @(posedge clk_lms_s3 or negedge rst_n) begin
      if (!rst_n) begin
        lms_cross_s3_q[copy] <= 1'b0;
      end else begin
        lms_cross_s3_q[copy] <= lms_cross;
      end
    end
  end

  always_ff @(posedge clk_lms_s4 or negedge rst_n) begin
    if (!rst_n) begin
      lms_victim_s4_q <= 2'd0;
      lms_slot_s4_q <= 2'd0;
    end else begin
      lms_victim_s4_q <= lms_victim_s3_q;
      lms_slot_s4_q <= lms_slot_s3_q;
    end
  end

  always_ff @(posedge clk_lms_s5 or negedge rst_n) begin
    if (!rst_n) begin
      lms_victim_s5_q <= 2'd0;
      lms_slot_s5_q <= 2'd0;
    end else begin
      lms_victim_s5_q <= lms_victim_s4_q;
      lms_slot_s5_q <= lms_slot_s4_q;
    end
  end

  // detectors, cycle 3
  logic [3:0][17:0] detect_s3_q;

  for (genvar stream = 0; stream < 4; stream++) begin : g_detector
    logic [17:0] detect;

    phase_detector u_detector (
      .clk_s3      (clk_s3),
      .z_i         (z_i_s2_q[stream]),
      .z_q         (z_q_s2_q[stream]),
      .level       ({level_s2_q[stream], detector_level_s2_q[stream]}),
      .pilot       (pilot[stream]),
      .use_pilot   (use_pilot[stream]),
      .detect_s3_q (detect)
    );

    assign detect_s3_q[stream] = detect;
  end

  // loop filters, cycles 4 and 5
  loop_filter #(
    .DIFFERENTIAL (1'b0)
  ) u_cm_filter (
    .rst_n      (rst_n),
    .clk_s4     (clk_error_s4),
    .clk_s5     (clk_error_s5),
    .detect     (detect_s3_q),
    .detect_sel (detect_sel),
    .gains      (loop_cm),
    .mantissas  (loop_cm_mantissas),
    .prop_sum   (prop_cm_sum),
    .prop_carry (prop_cm_carry),
    .freq_q     (freq_cm_q)
  );

  loop_filter #(
    .DIFFERENTIAL (1'b1)
  ) u_dm_filter (
    .rst_n      (rst_n),
    .clk_s4     (clk_error_s4),
    .clk_s5     (clk_dm_freq),
    .detect     (detect_s3_q),
    .detect_sel (detect_sel),
    .gains      (loop_dm),
    .mantissas  (loop_dm_mantissas),
    .prop_sum   (prop_dm_sum),
    .prop_carry (prop_dm_carry),
    .freq_q     (freq_dm_q)
  );

  // decoder word from the stage-2 registers
  for (genvar stream = 0; stream < 4; stream++) begin : g_word
    assign out_word[24 * stream +: 24] = {z_i_s2_q[stream], z_q_s2_q[stream]};
    assign out_word[96 + 8 * stream +: 8] = decision_s2_q[stream];
  end

  assign out_valid = valid_s2_q;
  assign cm_freq = freq_cm_q[27:12];
  assign dm_freq = freq_dm_q[27:12];

endmodule
