"""Carrier-phase datapath model: cpr_datapath cycle for cycle.

Registers carry the RTL's names without the _q suffix. Each stage register
loads on advance when the word that reaches it is valid, as the clock gates
in the RTL do, so a register that holds the last valid word holds it here
too. Carry-save register pairs of the RTL are kept as their sum, which is
exact because every pair is wide enough for its true value.
"""

import math

SAMPLE_BITS = 12
ROTATED_BITS = 13
TAP_BITS = 9
TAP_FRACTION = 12
ACC_BITS = TAP_BITS + TAP_FRACTION
NCO_BITS = 28
FREQ_BITS = 28
FREQ_TO_NCO_SHIFT = 4
ERROR_BITS = 19
ERROR_GAIN_SHIFT = 4
DETECT_BITS = 18
LUT_ENTRIES = 256
LUT_AMPLITUDE = 2047

WAIT = 0
ACQUIRE = 1
TRACK = 2

MODE_NONE = 0
MODE_PILOT = 1
MODE_DECISION = 2

# aggressor of tap t is stream v ^ TAP_PARTNER[t]; tap 3 uses the previous symbol
TAP_PARTNER = (1, 2, 3, 1)
CROSS_TAPS = (1, 2)

NCO_MASK = (1 << NCO_BITS) - 1


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed_field(word, lsb, bits):
    return wrap(word >> lsb, bits)


def sine_table():
    """Quarter-wave table: sin at the middle of each of the 256 steps."""
    table = []
    for step in range(LUT_ENTRIES):
        angle = 2.0 * math.pi * (step + 0.5) / (4 * LUT_ENTRIES)
        table.append(int(math.floor(LUT_AMPLITUDE * math.sin(angle) + 0.5)))
    return table


SINE = sine_table()


def sincos(index):
    """Cosine and sine of a 10-bit phase index, 12-bit two's complement."""
    quadrant = (index >> 8) & 3
    step = index & 0xFF
    rising = SINE[step]
    falling = SINE[LUT_ENTRIES - 1 - step]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def level_index(axis, bits_per_axis):
    return (axis + 2048) >> (SAMPLE_BITS - bits_per_axis)


def decision_level(axis, bits_per_axis):
    """5-bit signed level of a saturated 12-bit axis value."""
    index = level_index(axis, bits_per_axis)
    return ((2 * index + 1) << (4 - bits_per_axis)) - 16


def slice_sample(sample, bits_per_axis):
    """Levels of both axes and the decision byte."""
    in_phase, quadrature = sample
    levels = (decision_level(in_phase, bits_per_axis), decision_level(quadrature, bits_per_axis))
    byte = (level_index(in_phase, bits_per_axis) << 4) | level_index(quadrature, bits_per_axis)
    return levels, byte


def detect_weights(select):
    """Weights of the two streams of a path in twice the path estimate."""
    if select == 0:
        return 2, 0
    if select == 1:
        return 0, 2
    return 1, 1


def gain_fields(loop):
    """kp mantissa, kp shift, ki mantissa, ki shift of a LOOP register."""
    return loop & 0xF, (loop >> 4) & 0xF, (loop >> 8) & 0xF, (loop >> 12) & 0xF


class Datapath:
    """Phase loops, derotators, canceller, slicers and pilot reader."""

    def __init__(self, cancel_taps=3):
        if not 2 <= cancel_taps <= 4:
            raise ValueError(f"CANCEL_TAPS {cancel_taps} outside 2 to 4")
        self.cancel_taps = cancel_taps
        self.reset()

    def reset(self):
        taps = self.cancel_taps

        # loop control and state
        self.state = WAIT
        self.acq_count = 0
        self.preamble = 0
        self.phase = [0] * 4
        self.dm_phase = 0
        self.freq_cm = 0
        self.freq_dm = 0
        self.acc = [[(0, 0) for _ in range(taps)] for _ in range(4)]
        self.lms_victim = 0
        self.lms_slot = 0
        self.pilot_index_s8 = 0

        # valid bits
        self.valid_s6 = 0
        self.valid_s7 = 0
        self.valid_s8 = 0
        self.valid_s0 = 0
        self.valid_s1 = 0
        self.valid_s2 = 0
        self.error_valid_s3 = 0
        self.dm_integrate_s3 = 0
        self.dm_integrate_s4 = 0
        self.error_valid_s4 = 0
        self.error_valid_s5 = 0
        self.lms_valid_s3 = 0
        self.lms_valid_s4 = 0
        self.lms_valid_s5 = 0

        # data registers without reset start at zero, as in Verilator
        self.sincos_s7 = [(0, 0)] * 5
        self.rotation_s8 = [(0, 0)] * 4
        self.tap_rotation_s8 = [[(0, 0)] * taps for _ in range(4)]
        self.marker_s8 = 0
        self.y_s0 = [(0, 0)] * 4
        self.tentative_s0 = [(0, 0)] * 4
        self.rotated_tap_s0 = [[(0, 0)] * taps for _ in range(4)]
        self.marker_s0 = 0
        self.pilot_index_s0 = 0
        self.y_s1 = [(0, 0)] * 4
        self.interference_s1 = [(0, 0)] * 4
        self.marker_s1 = 0
        self.pilot_index_s1 = 0
        self.previous_level_s1 = [(0, 0)] * 4
        self.z_s2 = [(0, 0)] * 4
        self.level_s2 = [(0, 0)] * 4
        self.decision_s2 = [0] * 4
        self.marker_s2 = 0
        self.detect_s3 = [0] * 4
        self.last_reference = [(0, 0)] * 4
        self.error_s3 = (0, 0)
        self.aggressor_s3 = (0, 0)
        self.victim_s3 = 0
        self.slot_s3 = 0
        self.loop_error_s4 = (0, 0, 0, 0)
        self.error_s4 = (0, 0)
        self.aggressor_s4 = (0, 0)
        self.victim_s4 = 0
        self.slot_s4 = 0
        self.prop_a_s5 = 0
        self.prop_b_s5 = 0
        self.prop_dm_s5 = 0
        self.step_a = 0
        self.step_b = 0
        self.step_dm = 0
        self.acc_read_s5 = (0, 0)
        self.gradient_s5 = (0, 0)
        self.victim_s5 = 0
        self.slot_s5 = 0

    # registered outputs
    @property
    def out_valid(self):
        return self.valid_s2

    @property
    def out_word(self):
        word = 0
        for stream in range(4):
            in_phase, quadrature = self.z_s2[stream]
            sample = ((in_phase & 0xFFF) << 12) | (quadrature & 0xFFF)
            word |= sample << (24 * stream)
            word |= self.decision_s2[stream] << (96 + 8 * stream)
        return word

    @property
    def tracking(self):
        return int(self.state == TRACK)

    @property
    def cm_freq(self):
        return (self.freq_cm >> (FREQ_BITS - 16)) & 0xFFFF

    @property
    def dm_freq(self):
        return (self.freq_dm >> (FREQ_BITS - 16)) & 0xFFFF

    def tap_value(self, stream, tap):
        in_phase, quadrature = self.acc[stream][tap]
        return in_phase >> TAP_FRACTION, quadrature >> TAP_FRACTION

    def comb(self, advance, advance_next, **_):
        """Pilot read of the symbol that enters the stage-2 register next."""
        if advance:
            valid, index = self.valid_s0, self.pilot_index_s0
        else:
            valid, index = self.valid_s1, self.pilot_index_s1
        enable = int(bool(advance_next and valid))
        return {"pilot_rd_en": enable, "pilot_rd_addr": index}

    def symbol_mode(self, acq_length):
        """Reference used by the symbol in the stage-2 register."""
        if self.state == ACQUIRE:
            return MODE_PILOT
        if self.marker_s2:
            return MODE_DECISION if acq_length == 0 else MODE_PILOT
        if self.state == WAIT:
            return MODE_NONE
        return MODE_PILOT if self.preamble else MODE_DECISION

    def clock(self, advance, advance_next, sample_valid, lane_word, restart, pilot_rd_data0,
              pilot_rd_data1, qam_order, loop_cm, loop_dm, detect_sel, lms_step, lms_enable,
              cancel_enable, acq_length, reacquire):
        bits_per_axis = (qam_order & 3) + 1
        taps = self.cancel_taps
        clear = bool(restart or reacquire)
        new = {}

        # stage 7: sine and cosine lookups
        if advance and self.valid_s6:
            lookups = [sincos(self.phase[stream] >> (NCO_BITS - 10)) for stream in range(4)]
            lookups.append(sincos((self.dm_phase >> (NCO_BITS - 11)) & 0x3FF))
            new["sincos_s7"] = lookups

        # stage 8: derotator and tap rotator products
        if advance and self.valid_s7:
            rotation = []
            for stream in range(4):
                word = lane_word[stream]
                x_i = signed_field(word, 12, 12)
                x_q = signed_field(word, 0, 12)
                cosine, sine = self.sincos_s7[stream]
                rotation.append((x_i * cosine + x_q * sine, x_q * cosine - x_i * sine))
            new["rotation_s8"] = rotation

            cosine = self.sincos_s7[4][0] >> 6
            sine = self.sincos_s7[4][1] >> 6
            tap_rotation = [[(0, 0)] * taps for _ in range(4)]
            for victim in range(4):
                for tap in range(taps):
                    if tap not in CROSS_TAPS:
                        continue
                    t_i, t_q = self.tap_value(victim, tap)
                    if victim < 2:
                        tap_rotation[victim][tap] = (t_i * cosine + t_q * sine, t_q * cosine - t_i * sine)
                    else:
                        tap_rotation[victim][tap] = (t_i * cosine - t_q * sine, t_q * cosine + t_i * sine)
            new["tap_rotation_s8"] = tap_rotation

            marker = int(all((word >> 24) & 1 for word in lane_word))
            new["marker_s8"] = marker
            new["pilot_index_s8"] = 0 if marker else (self.pilot_index_s8 + 1) & 0xFF

        # stage 9: final adds, derotated samples and rotated taps
        if advance and self.valid_s8:
            y_values = [
                (saturate((r_i + 512) >> 10, ROTATED_BITS), saturate((r_q + 512) >> 10, ROTATED_BITS))
                for r_i, r_q in self.rotation_s8]
            new["y_s0"] = y_values

            # tentative slice of the 12-bit saturated sample; zero levels while the canceller is off
            tentative = []
            for y_i, y_q in y_values:
                if cancel_enable:
                    levels, _ = slice_sample((saturate(y_i, SAMPLE_BITS), saturate(y_q, SAMPLE_BITS)),
                                             bits_per_axis)
                else:
                    levels = (0, 0)
                tentative.append(levels)
            new["tentative_s0"] = tentative
            new["rotated_tap_s0"] = [
                [(saturate((r_i + 16) >> 5, TAP_BITS), saturate((r_q + 16) >> 5, TAP_BITS))
                 for r_i, r_q in row] for row in self.tap_rotation_s8]
            new["marker_s0"] = self.marker_s8
            new["pilot_index_s0"] = self.pilot_index_s8

        # stage 1: tap products with the tentative levels
        if advance and self.valid_s0:
            tentative = self.tentative_s0
            interference = []
            for victim in range(4):
                sum_i = 0
                sum_q = 0
                for tap in range(taps):
                    if tap in CROSS_TAPS:
                        c_i, c_q = self.rotated_tap_s0[victim][tap]
                    else:
                        c_i, c_q = self.tap_value(victim, tap)
                    aggressor = victim ^ TAP_PARTNER[tap]
                    if tap == 3:
                        l_i, l_q = self.previous_level_s1[aggressor]
                    else:
                        l_i, l_q = tentative[aggressor]
                    sum_i += c_i * l_i - c_q * l_q
                    sum_q += c_i * l_q + c_q * l_i
                interference.append((sum_i, sum_q))
            new["interference_s1"] = interference
            new["previous_level_s1"] = list(tentative)
            new["y_s1"] = list(self.y_s0)
            new["marker_s1"] = self.marker_s0
            new["pilot_index_s1"] = self.pilot_index_s0

        # stage 2: subtraction and final slice
        if advance and self.valid_s1:
            z_values = []
            levels = []
            decisions = []
            for stream in range(4):
                y_i, y_q = self.y_s1[stream]
                s_i, s_q = self.interference_s1[stream]
                z_i = saturate((4 * y_i - s_i + 2) >> 2, SAMPLE_BITS)
                z_q = saturate((4 * y_q - s_q + 2) >> 2, SAMPLE_BITS)
                level, byte = slice_sample((z_i, z_q), bits_per_axis)
                z_values.append((z_i, z_q))
                levels.append(level)
                decisions.append(byte)
            new["z_s2"] = z_values
            new["level_s2"] = levels
            new["decision_s2"] = decisions
            new["marker_s2"] = self.marker_s1

        # stage 3: detectors, loop state and LMS errors
        mode = self.symbol_mode(acq_length) if self.valid_s2 else MODE_NONE
        pilot_words = (pilot_rd_data0 & 0xFFFF, pilot_rd_data0 >> 16,
                       pilot_rd_data1 & 0xFFFF, pilot_rd_data1 >> 16)
        if advance and self.valid_s2:
            detect = []
            for stream in range(4):
                z_i, z_q = self.z_s2[stream]
                l_i, l_q = self.level_s2[stream]
                if mode == MODE_PILOT:
                    r_i = signed_field(pilot_words[stream], 8, 8)
                    r_q = signed_field(pilot_words[stream], 0, 8)
                else:
                    r_i = 8 * l_i
                    r_q = 8 * l_q
                coarse_i = 2 * (z_i >> 4) + 1
                coarse_q = 2 * (z_q >> 4) + 1
                detect.append(coarse_q * r_i - coarse_i * r_q)
            new["detect_s3"] = detect
        lms_valid = int(mode != MODE_NONE and bool(lms_enable) and bool(cancel_enable) and not clear)

        # LMS references: the pilot as a level on pilot symbols, else the final level
        if mode == MODE_PILOT:
            references = [(signed_field(word, 8, 8) >> 3, signed_field(word, 0, 8) >> 3)
                          for word in pilot_words]
        else:
            references = list(self.level_s2)
        if advance and self.valid_s2:
            new["last_reference"] = references
        if advance:
            new["error_valid_s3"] = int(mode != MODE_NONE and not clear)
            new["dm_integrate_s3"] = int(mode != MODE_NONE and self.state == TRACK and not clear)
            new["lms_valid_s3"] = lms_valid

        # LMS stage 3: error of this symbol's victim and the aggressor level of its tap
        if advance and lms_valid:
            victim = self.lms_victim
            slot = self.lms_slot
            z_i, z_q = self.z_s2[victim]
            l_i, l_q = references[victim]
            aggressor = victim ^ TAP_PARTNER[slot]

            # Clip the error to the range of a decision error, half the level
            # spacing. Against a pilot it can reach the size of the constellation.
            bound = 2048 >> bits_per_axis
            new["error_s3"] = (max(-bound, min(bound - 1, z_i - 128 * l_i)),
                               max(-bound, min(bound - 1, z_q - 128 * l_q)))
            new["aggressor_s3"] = self.last_reference[aggressor] if slot == 3 else references[aggressor]
            new["victim_s3"] = victim
            new["slot_s3"] = slot
            new["lms_victim"] = (victim + 1) & 3
            if victim == 3:
                new["lms_slot"] = 0 if slot + 1 == taps else slot + 1

        if clear:
            new["state"] = WAIT
            new["preamble"] = 0
        elif advance and self.valid_s2:
            if self.state == WAIT and self.marker_s2:
                new["acq_count"] = 1
                new["state"] = TRACK if acq_length <= 1 else ACQUIRE
            elif self.state == ACQUIRE:
                count = (self.acq_count + 1) & 0xFFFF
                new["acq_count"] = count
                if count >= acq_length:
                    new["state"] = TRACK
            elif self.state == TRACK and self.marker_s2:
                new["acq_count"] = 1
                new["preamble"] = int(acq_length > 1)
            elif self.state == TRACK and self.preamble:
                count = (self.acq_count + 1) & 0xFFFF
                new["acq_count"] = count
                if count >= acq_length:
                    new["preamble"] = 0

        # stage 4: path estimates, common and differential errors, gain shifts
        if advance and self.error_valid_s3:
            weight_a0, weight_a1 = detect_weights(detect_sel & 3)
            weight_b0, weight_b1 = detect_weights((detect_sel >> 4) & 3)
            det = self.detect_s3
            path_a = weight_a0 * det[0] + weight_a1 * det[1]
            path_b = weight_b0 * det[2] + weight_b1 * det[3]
            common = path_a + path_b
            differential = path_a - path_b
            _, kp_shift_cm, _, ki_shift_cm = gain_fields(loop_cm)
            _, kp_shift_dm, _, ki_shift_dm = gain_fields(loop_dm)
            new["loop_error_s4"] = (
                (common << ERROR_GAIN_SHIFT) >> kp_shift_cm,
                (common << ERROR_GAIN_SHIFT) >> ki_shift_cm,
                (differential << ERROR_GAIN_SHIFT) >> kp_shift_dm,
                (differential << ERROR_GAIN_SHIFT) >> ki_shift_dm,
            )
        if advance:
            new["error_valid_s4"] = self.error_valid_s3
            new["dm_integrate_s4"] = self.dm_integrate_s3

        # LMS stage 4: error, rotated back by the coarse phasor for a cross-path tap
        if advance and self.lms_valid_s3:
            cosine, sine = self.sincos_s7[4]
            coarse_cos = cosine >> 8
            coarse_sin = sine >> 8
            e_i, e_q = self.error_s3
            if self.slot_s3 not in CROSS_TAPS:
                new["error_s4"] = (8 * e_i, 8 * e_q)
            elif self.victim_s3 < 2:
                new["error_s4"] = (e_i * coarse_cos - e_q * coarse_sin, e_q * coarse_cos + e_i * coarse_sin)
            else:
                new["error_s4"] = (e_i * coarse_cos + e_q * coarse_sin, e_q * coarse_cos - e_i * coarse_sin)
            new["aggressor_s4"] = self.aggressor_s3
            new["victim_s4"] = self.victim_s3
            new["slot_s4"] = self.slot_s3
        if advance:
            new["lms_valid_s4"] = self.lms_valid_s3

        # stage 5: loop filters
        if advance and self.error_valid_s4:
            kp_cm, _, ki_cm, _ = gain_fields(loop_cm)
            kp_dm, _, ki_dm, _ = gain_fields(loop_dm)
            prop_cm_error, int_cm_error, prop_dm_error, int_dm_error = self.loop_error_s4
            prop_cm = kp_cm * prop_cm_error
            prop_dm = kp_dm * prop_dm_error
            new["freq_cm"] = saturate(self.freq_cm + ki_cm * int_cm_error, FREQ_BITS)

            # The differential-mode integrator moves on TRACK symbols only. It would
            # otherwise leave the first preamble holding the kick of the start phase.
            if self.dm_integrate_s4:
                new["freq_dm"] = saturate(self.freq_dm + ki_dm * int_dm_error, FREQ_BITS)
        else:
            prop_cm = 0
            prop_dm = 0

        # proportional steps of the two paths, zero when there is no error
        if advance:
            new["prop_a_s5"] = wrap(prop_cm + prop_dm, NCO_BITS)
            new["prop_b_s5"] = wrap(prop_cm - prop_dm, NCO_BITS)
            new["prop_dm_s5"] = wrap(prop_dm, NCO_BITS)
            new["error_valid_s5"] = self.error_valid_s4

        # frequency steps of the two paths, formed every cycle from the integrators
        freq_cm = self.freq_cm >> FREQ_TO_NCO_SHIFT
        freq_dm = self.freq_dm >> FREQ_TO_NCO_SHIFT
        new["step_a"] = freq_cm + freq_dm
        new["step_b"] = freq_cm - freq_dm
        new["step_dm"] = freq_dm

        # LMS stage 5: gradient, error times the conjugate aggressor level
        if advance and self.lms_valid_s4:
            e_i, e_q = self.error_s4
            l_i, l_q = self.aggressor_s4
            new["gradient_s5"] = (e_i * l_i + e_q * l_q, e_q * l_i - e_i * l_q)
            new["victim_s5"] = self.victim_s4
            new["slot_s5"] = self.slot_s4
            new["acc_read_s5"] = self.acc[self.victim_s4][self.slot_s4]
        if advance:
            new["lms_valid_s5"] = self.lms_valid_s4

        # stage 6: stream NCOs and the differential-mode phase
        step_valid = bool(advance and sample_valid)
        error_valid = bool(advance and self.error_valid_s5)
        if step_valid or error_valid:
            phases = []
            for stream in range(4):
                if stream < 2:
                    step, prop = self.step_a, self.prop_a_s5
                else:
                    step, prop = self.step_b, self.prop_b_s5
                phase = self.phase[stream] + prop
                if step_valid:
                    phase += step
                phases.append(phase & NCO_MASK)
            new["phase"] = phases
            dm_phase = self.dm_phase + self.prop_dm_s5
            if step_valid:
                dm_phase += self.step_dm
            new["dm_phase"] = dm_phase & NCO_MASK
        if advance:
            new["valid_s6"] = int(bool(sample_valid))

        # LMS stage 6: update of the tap with a rounded shift
        if advance and self.lms_valid_s5:
            step = lms_step & 0xF
            half = (1 << (step - 1)) if step else 0
            acc = [list(row) for row in self.acc]
            a_i, a_q = self.acc_read_s5
            g_i, g_q = self.gradient_s5
            acc[self.victim_s5][self.slot_s5] = (saturate(a_i + ((g_i + half) >> step), ACC_BITS),
                                                 saturate(a_q + ((g_q + half) >> step), ACC_BITS))
            new["acc"] = acc

        # valid bits of the sample pipeline
        if advance:
            new["valid_s7"] = self.valid_s6
            new["valid_s8"] = self.valid_s7
            new["valid_s0"] = self.valid_s8
            new["valid_s1"] = self.valid_s0
            new["valid_s2"] = self.valid_s1

        for name, value in new.items():
            setattr(self, name, value)


def sincos_rom_source():
    """SystemVerilog of sincos_rom with the quarter-wave table of this model."""
    lines = [
        "// Sine and cosine lookup",
        "// Generated by model/datapath.py (python3 -m model.datapath sincos_rom > rtl/sincos_rom.sv).",
        "",
        "module sincos_rom (",
        "  input  logic        clk,",
        "  input  logic [9:0]  index,",
        "  output logic [11:0] cosine_s7_q,",
        "  output logic [11:0] sine_s7_q",
        ");",
        "",
        "  logic [1:0]  quadrant;",
        "  logic [7:0]  step;",
        "  logic [10:0] rising;",
        "  logic [10:0] falling;",
        "  logic [11:0] cosine;",
        "  logic [11:0] sine;",
        "",
        "  // sin at the middle of each step of the first quarter, 2047 full scale",
        "  function automatic logic [10:0] quarter_sine(input logic [7:0] entry);",
        "    logic [10:0] value;",
        "    case (entry)",
    ]
    for step, value in enumerate(SINE):
        lines.append(f"      8'd{step}: value = 11'd{value};")
    lines += [
        "      default: value = 11'd0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "  assign quadrant = index[9:8];",
        "  assign step = index[7:0];",
        "  assign rising = quarter_sine(step);",
        "  assign falling = quarter_sine(~step);",
        "",
        "  // fold the quarter wave into the quadrant",
        "  always_comb begin",
        "    case (quadrant)",
        "      2'd0: begin",
        "        cosine = {1'b0, falling};",
        "        sine = {1'b0, rising};",
        "      end",
        "      2'd1: begin",
        "        cosine = -{1'b0, rising};",
        "        sine = {1'b0, falling};",
        "      end",
        "      2'd2: begin",
        "        cosine = -{1'b0, falling};",
        "        sine = -{1'b0, rising};",
        "      end",
        "      default: begin",
        "        cosine = {1'b0, rising};",
        "        sine = -{1'b0, falling};",
        "      end",
        "    endcase",
        "  end",
        "",
        "  always_ff @(posedge clk) begin",
        "    cosine_s7_q <= cosine;",
        "    sine_s7_q <= sine;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import sys

    if sys.argv[1:] != ["sincos_rom"]:
        raise SystemExit("usage: python3 -m model.datapath sincos_rom")
    sys.stdout.write(sincos_rom_source())
