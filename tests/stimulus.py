#!/usr/bin/env python3
"""Gannat-CPR stimulus generator

Usage: python3 tests/stimulus.py NAME [NAME ...]
Reads tests/cases/NAME.toml (or a path ending in .toml) and writes
build/vectors/NAME/ (params.hex, lane0.hex to lane3.hex, core.hex, cfg_in.hex,
spec_checks.hex, pattern.hex and port_checks.hex).

Case keys:
  seed, cycles                  random seed, run length in clk_core cycles
  [clocks] core_ps, lane_ps, tx_ps
                                periods in ps (lane_ps is a list of four)
  [link] qam_order, frames, preamble, lead, baud_mhz, jitter, skew,
         same_streams
                                frame lengths used in turn, pilot symbols at
                                the start of each frame, random symbols ahead
                                of frame 0, symbol rate of every lane, random
                                delay of each word in symbols, delay of each
                                lane in symbols, one point on all four streams
  [channel] cfo_khz, dm_khz, phase_deg, dm_phase_deg, phase_noise_deg,
            same_path, cross_path, noise, gain
                                carrier offset, offset between the paths,
                                random walk step, crosstalk magnitudes, noise
                                in LSB per axis
  [config] acq_length, loop_cm, loop_dm, lms_step, detect, lms, cancel
                                registers written after reset
  [[slip]] lane, frame, symbol, shift
                                lane inserts (shift > 0) or drops symbols
  [[stall]] at, cycles, period, count, drain
                                dec_ready low, repeated count times every
                                period cycles; drain marks the figure stall
  [[stall_sweep]] at, lengths, phases, spacing
                                stalls of each length at every phase
  [[busy]] at, until, ready     random dec_ready with this probability
  [[cfg_out_stall]] at, cycles  cfg_out_ready low
  [[reset]] domain, at, cycles  "core", "tx" or "lane0" to "lane3", held for
                                cycles of its own clock
  [[packet]] at and one of:     write + data, read (+ count), control,
                                pilots (+ frames_from), pilot_sweep (+ reader_at,
                                lag, span, words),
                                raw (list of [first, last, data]). A read's
                                expect lists fields {word, mask, value} or
                                {word, mask, low, high, signed} of the
                                response, or "pilots" for a table readback
                                against every pilot write before it. A read
                                with lost = true waits in the input buffer
                                when a core reset comes and gets no response
  [kick] degrees, big, small    loop figures: a phase kick on one symbol in the
                                drain, which must fall in a preamble in
                                ACQUIRE, and the bench's thresholds
  [residual] at, until          canceller residual window
  [holds] at, until             window in which held pilot writes must stop
                                the parser
  [pattern] frame, symbol, length
                                noise-free symbols whose decisions must appear
                                in order at the decoder port
  [throughput] at, until, tolerance
                                window in which the decoder must take as many
                                words as every lane sends symbols

A time "at" is a clk_core cycle, or an inline table {frame, symbol, delay}:
the cycle in which the last lane sends that symbol, plus delay cycles.
"""

import math
import random
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PILOT_WORDS = 256
RAM_BASE = (0x100, 0x200)

OP_WRITE = 1
OP_READ = 2
REG_CONTROL = 0x001
REG_LOOP_CM = 0x002
REG_LOOP_DM = 0x003
REG_DETECT = 0x004
REG_LMS = 0x005
REG_ACQ_LENGTH = 0x006

FLAG_COMPARE_DEC = 1 << 0
FLAG_COMPARE_CFG = 1 << 1
FLAG_DRAIN = 1 << 2
FLAG_LOOP = 1 << 3
FLAG_RESIDUAL = 1 << 4
FLAG_HOLDS = 1 << 5
FLAG_PATTERN = 1 << 6

# flags in port_checks.hex
PORT_THROUGHPUT = 1 << 0
PORT_SAME_STREAMS = 1 << 1
PORT_WORDS = 8

# word number of a check that the read gets no response
LOST_WORD = 0x7FFFFFFF

LANE_RESET_RELEASE = 14
CORE_RESET_RELEASE = 12
TX_RESET_RELEASE = 12
INPUT_DELAY_PS = 1000

# lane samples carry the constellation at half the decision scale
LANE_SCALE = 0.5

# noise-free symbols before and after the kicked one
QUIET_BEFORE = 80
QUIET_AFTER = 60


def level(index, order):
    bits = order + 1
    return ((2 * index + 1) << (4 - bits)) - 16


def header(opcode, count, address):
    return (opcode << 28) | (count << 16) | address


def control_word(state, realign=False, reacquire=False):
    word = state["qam_order"] | (state["lms"] << 4) | (state["cancel"] << 5)
    return word | (int(realign) << 8) | (int(reacquire) << 9)


class Stimulus:

    def __init__(self, name):
        path = Path(name) if name.endswith(".toml") else ROOT / "tests" / "cases" / f"{name}.toml"
        self.name = path.stem
        with open(path, "rb") as handle:
            self.case = tomllib.load(handle)
        self.cycles = self.case["cycles"]
        self.link = self.case.get("link", {})
        self.order = self.link.get("qam_order", 3)
        self.same_streams = bool(self.link.get("same_streams", False))
        self.notes = []
        self.check_same_streams()

    def check_same_streams(self):
        # Equal symbols give four equal streams at the port only if nothing in the
        # channel tells the streams apart.
        if not self.same_streams:
            return
        channel = self.case.get("channel", {})
        for key in ("dm_khz", "dm_phase_deg", "same_path", "cross_path", "noise"):
            if channel.get(key, 0.0) != 0.0:
                raise SystemExit(f"{self.name}: same_streams needs {key} = 0 in [channel]")

    # clocks and edges

    def set_clocks(self):
        clocks = self.case.get("clocks", {})
        self.core_ps = clocks.get("core_ps", 11112)
        self.lane_ps = clocks.get("lane_ps", [9998, 10000, 9998, 10000])
        self.tx_ps = clocks.get("tx_ps", 10000)
        self.core_first = 20012
        self.lane_first = [3001 + 1776 * lane for lane in range(4)]
        self.tx_first = 7013
        self.end_ps = self.core_first + (self.cycles + 2) * self.core_ps

        # Keep every period even, the core edges on even and all other edges on odd
        # picoseconds, so that no core edge or core input change (1 ns later) ever
        # meets a lane or transmit edge. Lane and transmit edges may meet each other,
        # since those domains share no state.
        if any(period % 2 for period in [self.core_ps, self.tx_ps] + self.lane_ps):
            raise SystemExit(f"{self.name}: clock periods must be whole even picoseconds")
        self.check_clash()

    def check_clash(self):
        core = set()
        for time in range(self.core_first, self.end_ps + self.core_ps, self.core_ps):
            core.update((time, time + INPUT_DELAY_PS))
        others = [(self.tx_first, self.tx_ps)] + list(zip(self.lane_first, self.lane_ps))
        for first, period in others:
            for time in range(first, self.end_ps + period, period):
                if time in core or time + INPUT_DELAY_PS in core:
                    raise SystemExit(f"{self.name}: a clock edge at {time} ps meets the core clock")

    def lane_entries(self, lane):
        # every lane file has the same length, enough for the fastest lane
        return max((self.end_ps - first) // period + 2 for first, period in zip(self.lane_first, self.lane_ps))

    def lane_time(self, lane, entry):
        return self.lane_first[lane] + entry * self.lane_ps[lane] + INPUT_DELAY_PS

    def core_cycle_at(self, time_ps):
        return max(0, -(-(time_ps - self.core_first) // self.core_ps))

    # frames

    def set_frames(self):
        lengths = self.link.get("frames", [1024])
        self.preamble = self.link.get("preamble", 512)
        self.lead = self.link.get("lead", 640)
        self.skew = self.link.get("skew", [0, 0, 0, 0])
        limit = max(self.lane_entries(lane) for lane in range(4)) + 4096
        self.frame_start = [0]
        while self.frame_start[-1] < limit:
            self.frame_start.append(self.frame_start[-1] + lengths[(len(self.frame_start) - 1) % len(lengths)])

    def frame_of(self, symbol):
        if symbol < 0:
            return -1, None
        low, high = 0, len(self.frame_start) - 1
        while high - low > 1:
            middle = (low + high) // 2
            if self.frame_start[middle] <= symbol:
                low = middle
            else:
                high = middle
        return low, symbol - self.frame_start[low]

    # lane timing

    def lane_schedule(self, resets):
        symbol_ps = 1e6 / self.link.get("baud_mhz", 80.0)
        jitter_ps = self.link.get("jitter", 0.5) * symbol_ps
        start_ps = self.lane_time(0, self.link.get("start_entry", LANE_RESET_RELEASE + 4))
        slips = {}
        for slip in self.case.get("slip", []):
            slips.setdefault(slip["lane"], []).append(slip)
        schedule = []
        for lane in range(4):
            rng = random.Random(self.case.get("seed", 1) * 7919 + lane)
            entries = self.lane_entries(lane)
            reset_low = [entry < LANE_RESET_RELEASE for entry in range(entries)]
            forced = set()
            for reset in resets:
                if reset["domain"] == f"lane{lane}":
                    first = self.entry_at(lane, reset["at_cycle"])
                    for entry in range(first, min(entries, first + reset["cycles"])):
                        reset_low[entry] = True
                    forced.add(first + reset["cycles"])

            # Send symbols at the common baud, each at the first lane edge after its
            # due time plus a random delay, so that the idle words fall at random.
            valid = [False] * entries
            count = 0
            due = start_ps + rng.uniform(0, jitter_ps)
            for entry in range(entries):
                if self.lane_time(lane, entry) >= due or entry in forced and self.lane_time(lane, entry) >= due - symbol_ps:
                    valid[entry] = True
                    count += 1
                    due = start_ps + count * symbol_ps + rng.uniform(0, jitter_ps)

            # map valid words onto symbols, slips included
            symbol = -(self.lead + self.skew[lane])
            pending = sorted((self.frame_start[slip["frame"]] + slip.get("symbol", 0), slip["shift"])
                             for slip in slips.get(lane, []))
            junk = 0
            words = []
            for entry in range(entries):
                if not valid[entry]:
                    words.append(None)
                    continue
                if pending and symbol == pending[0][0]:
                    shift = pending.pop(0)[1]
                    if shift > 0:
                        junk = shift
                    else:
                        symbol -= shift
                if junk:
                    junk -= 1
                    words.append(("junk", symbol))
                else:
                    words.append(("symbol", symbol))
                    symbol += 1
            schedule.append({"words": words, "reset_low": reset_low})
        return schedule

    def entry_at(self, lane, cycle):
        time = self.core_first + cycle * self.core_ps
        return max(0, -(-(time - self.lane_first[lane] - INPUT_DELAY_PS) // self.lane_ps[lane]))

    def send_cycle(self, symbol):
        latest = 0
        for lane in range(4):
            for entry, word in enumerate(self.timing[lane]["words"]):
                if word == ("symbol", symbol):
                    latest = max(latest, self.lane_time(lane, entry))
                    break
            else:
                raise SystemExit(f"{self.name}: symbol {symbol} is never sent on lane {lane}")
        return self.core_cycle_at(latest)

    def resolve(self, value):
        if isinstance(value, int):
            return value
        symbol = self.frame_start[value["frame"]] + value.get("symbol", 0)
        return self.send_cycle(symbol) + value.get("delay", 0)

    def symbol_at_cycle(self, cycle):
        """Last symbol that every lane has sent by this core cycle."""
        time = self.core_first + cycle * self.core_ps
        newest = None
        for lane in range(4):
            last = None
            for entry, word in enumerate(self.timing[lane]["words"]):
                if self.lane_time(lane, entry) > time:
                    break
                if word and word[0] == "symbol":
                    last = word[1]
            newest = last if newest is None else min(newest, last)
        return newest

    # symbols and channel

    def random_point(self, rng):
        top = (1 << (self.order + 1)) - 1
        return (level(rng.randint(0, top), self.order) * 128, level(rng.randint(0, top), self.order) * 128)

    def decision(self, point):
        bits = self.order + 1
        return [((value // 128 + 16) >> (4 - bits)) >> 1 for value in point]

    def pilot_table(self, version):
        rng = random.Random(self.case.get("seed", 1) * 104729 + version)
        top = (1 << (self.order + 1)) - 1
        table = []
        for index in range(PILOT_WORDS):
            points = []
            for stream in range(4):
                points.append((level(rng.randint(0, top), self.order) * 8, level(rng.randint(0, top), self.order) * 8))
            if self.same_streams:
                points = points[:1] * 4
            table.append(points)

        # Hold one point through the quiet run around the kick, so that the
        # samples there are constant and only the loop's correction moves them.
        if self.kick_symbol is not None:
            point = level((1 << (self.order + 1)) - 2, self.order) * 8
            for index in range(self.kick_index - QUIET_BEFORE, self.kick_index + QUIET_AFTER):
                table[index % PILOT_WORDS] = [(point, -point)] * 4
        return table

    def build_symbols(self, first, last):
        channel = self.case.get("channel", {})
        rng = random.Random(self.case.get("seed", 1) * 31 + 5)
        noise = channel.get("noise", 0.0)
        gain = channel.get("gain", 1.0)
        baud_khz = self.link.get("baud_mhz", 80.0) * 1e3
        cfo_step = 2 * math.pi * channel.get("cfo_khz", 0.0) / baud_khz
        dm_step = math.pi * channel.get("dm_khz", 0.0) / baud_khz
        common = math.radians(channel.get("phase_deg", 0.0))
        differential = math.radians(channel.get("dm_phase_deg", 0.0))
        walk = math.radians(channel.get("phase_noise_deg", 0.0))

        # crosstalk of every aggressor into every victim
        coupling = {}
        for victim in range(4):
            for aggressor in range(4):
                if victim == aggressor:
                    continue
                size = channel.get("same_path", 0.0) if victim // 2 == aggressor // 2 else channel.get("cross_path", 0.0)
                angle = rng.uniform(0, 2 * math.pi)
                coupling[victim, aggressor] = complex(size * math.cos(angle), size * math.sin(angle))

        clean = self.quiet_symbols()
        pattern = self.case.get("pattern")
        pattern_first = None
        if pattern:
            pattern_first = self.frame_start[pattern["frame"]] + pattern["symbol"]
            clean.update(range(pattern_first, pattern_first + pattern["length"]))
        self.pattern_words = []
        data = {}
        for symbol in range(first, last):
            frame, index = self.frame_of(symbol)
            if frame >= 0 and index < self.preamble:
                table = self.tables[self.table_version(frame)]
                points = [(i * 16, q * 16) for i, q in table[index % PILOT_WORDS]]
            elif self.same_streams:
                points = [self.random_point(rng)] * 4
            else:
                points = [self.random_point(rng) for stream in range(4)]
            if pattern_first is not None and pattern_first <= symbol < pattern_first + pattern["length"]:
                word = 0
                for stream, point in enumerate(points):
                    index_i, index_q = self.decision(point)
                    word |= ((index_i << 4) | index_q) << (8 * stream)
                self.pattern_words.append(word)
            transmitted = [complex(i, q) * LANE_SCALE for i, q in points]
            if symbol not in clean:
                common += walk * rng.gauss(0, 1)
            phase = (common + symbol * cfo_step + differential + symbol * dm_step,
                     common + symbol * cfo_step - differential - symbol * dm_step)
            rotor = [complex(math.cos(angle), math.sin(angle)) for angle in phase]
            samples = []
            for victim in range(4):
                value = rotor[victim // 2] * transmitted[victim]
                for aggressor in range(4):
                    if aggressor != victim:
                        value += coupling[victim, aggressor] * rotor[aggressor // 2] * transmitted[aggressor]
                value *= gain
                if symbol == self.kick_symbol:
                    kick = math.radians(self.case["kick"]["degrees"])
                    value *= complex(math.cos(kick), math.sin(kick))
                if symbol not in clean and noise:
                    value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                samples.append((self.saturate(value.real), self.saturate(value.imag)))
            data[symbol] = (index == 0, samples)
        return data

    @staticmethod
    def saturate(value):
        return max(-2048, min(2047, int(math.floor(value + 0.5))))

    def table_version(self, frame):
        version = 0
        for start, number in self.table_switch:
            if frame >= start:
                version = number
        return version

    def quiet_symbols(self):
        if self.kick_symbol is None:
            return set()
        return set(range(self.kick_symbol - QUIET_BEFORE, self.kick_symbol + QUIET_AFTER))

    # core schedule

    def core_schedule(self, resets):
        # leave room past the end for events that run over, then check them
        ready = [1] * (self.cycles + 4096)
        out_ready = list(ready)
        core_reset = [1 if cycle >= CORE_RESET_RELEASE else 0 for cycle in range(len(ready))]
        tx_reset = [1 if cycle >= TX_RESET_RELEASE else 0 for cycle in range(len(ready))]
        rng = random.Random(self.case.get("seed", 1) * 613 + 3)

        for busy in self.case.get("busy", []):
            for cycle in range(self.resolve(busy["at"]), self.resolve(busy["until"])):
                ready[cycle] = int(rng.random() < busy["ready"])
        for sweep in self.case.get("stall_sweep", []):
            # one cycle of phase more for every stall, against a spacing of whole loop turns
            cycle = self.resolve(sweep["at"])
            for length in sweep["lengths"]:
                for phase in range(sweep["phases"]):
                    for offset in range(length):
                        ready[cycle + offset] = 0
                    cycle += sweep["spacing"] + 1
        self.drain_release = None
        for stall in self.case.get("stall", []):
            start = self.resolve(stall["at"])
            count = stall.get("count", 1)
            period = stall.get("period", stall["cycles"] + 1)
            if count < 1 or period <= stall["cycles"]:
                raise SystemExit(f"{self.name}: a repeated stall needs a count of at least 1 and a period longer than the stall")
            if count > 1 and stall.get("drain"):
                raise SystemExit(f"{self.name}: the drain stall must be a single stall")
            for number in range(count):
                for cycle in range(start + number * period, start + number * period + stall["cycles"]):
                    ready[cycle] = 0
            if stall.get("drain"):
                self.drain_release = start + stall["cycles"]
        for stall in self.case.get("cfg_out_stall", []):
            start = self.resolve(stall["at"])
            for cycle in range(start, start + stall["cycles"]):
                out_ready[cycle] = 0
        for reset in resets:
            if reset["domain"] == "core":
                for cycle in range(reset["at_cycle"], reset["at_cycle"] + reset["cycles"]):
                    core_reset[cycle] = 0
                ready[reset["at_cycle"] + reset["cycles"]] = 1
            elif reset["domain"] == "tx":
                span = -(-reset["cycles"] * self.tx_ps // self.core_ps) + 1
                for cycle in range(reset["at_cycle"], reset["at_cycle"] + span):
                    tx_reset[cycle] = 0
        for name, values in (("dec_ready", ready), ("cfg_out_ready", out_ready), ("core reset", core_reset),
                             ("transmit reset", tx_reset)):
            if any(value != values[-1] for value in values[self.cycles:]):
                raise SystemExit(f"{self.name}: {name} changes after the end of the run")
        return [core_reset[c] | (ready[c] << 1) | (out_ready[c] << 2) | (tx_reset[c] << 3) for c in range(self.cycles)]

    def check_resets(self, resets):
        slowest = max([self.core_ps, self.tx_ps] + self.lane_ps)
        for reset in resets:
            domain = reset["domain"]
            period = self.core_ps if domain == "core" else self.tx_ps if domain == "tx" else self.lane_ps[int(domain[4:])]
            if reset["cycles"] * period < 8 * slowest:
                raise SystemExit(f"{self.name}: {domain} reset shorter than 8 cycles of the slowest clock")

    # configuration packets

    def packets(self):
        state = {"qam_order": 3, "lms": 1, "cancel": 1}
        config = self.case.get("config", {})
        items = []
        start = CORE_RESET_RELEASE
        wanted = {"qam_order": self.order, "lms": int(config.get("lms", 1)), "cancel": int(config.get("cancel", 1))}
        if wanted != state:
            state.update(wanted)
            items.append((start, self.write(REG_CONTROL, [control_word(state)])))
        for key, address in (("loop_cm", REG_LOOP_CM), ("loop_dm", REG_LOOP_DM), ("detect", REG_DETECT),
                             ("lms_step", REG_LMS), ("acq_length", REG_ACQ_LENGTH)):
            if key in config:
                items.append((start, self.write(address, [config[key]])))
        items.append((start, self.pilot_packets(0)))
        items = [(at, words, None) for at, words in items]

        core_resets = sorted(reset["at_cycle"] for reset in self.resets if reset["domain"] == "core")
        for packet in self.case.get("packet", []):
            at = self.resolve(packet["at"])
            if any(reset <= at for reset in core_resets):
                state = {"qam_order": 3, "lms": 1, "cancel": 1}
                core_resets = [reset for reset in core_resets if reset > at]
            expect = None
            if "write" in packet:
                words = self.write(packet["write"], packet["data"])
            elif "read" in packet:
                words = [(1, 1, header(OP_READ, packet.get("count", 1), packet["read"]))]
                expect = packet.get("expect", [])
                if packet.get("lost"):
                    if expect:
                        raise SystemExit(f"{self.name}: a read that is lost in a core reset cannot expect fields")
                    expect = "lost"
            elif "control" in packet:
                fields = packet["control"]
                for key in ("qam_order", "lms", "cancel"):
                    if key in fields:
                        state[key] = int(fields[key])
                value = control_word(state, fields.get("realign", False), fields.get("reacquire", False))
                words = self.write(REG_CONTROL, [value])
            elif "pilots" in packet:
                words = self.pilot_packets(packet["pilots"])
            elif "pilot_sweep" in packet:
                words = self.pilot_sweep(packet)
            else:
                words = [tuple(word) for word in packet["raw"]]
            items.append((at, words, expect))

        # Number the well-formed read headers in order, turn the expected fields of
        # a read into checks of its response, and follow the pilot writes so that a
        # table readback can be checked.
        entries = []
        self.checks = []
        read_number = 0
        pilots = {}
        address = remaining = 0
        for at, words, expect in sorted(items, key=lambda item: item[0]):
            for first, last, data in words:
                entries.append((at, first, last, data))
                opcode, count = data >> 28, (data >> 16) & 0xFF
                if first:
                    address, remaining = data & 0xFFF, count if opcode == OP_WRITE and not last else 0
                elif remaining:
                    if 0x100 <= address < 0x300:
                        pilots[address] = data
                    address, remaining = (address + 1) % 4096, 0 if last else remaining - 1
                if not (first and last and opcode == OP_READ and count):
                    continue
                if expect == "lost":
                    self.checks.append((read_number, LOST_WORD, 0, 0, 0))
                elif expect is not None:
                    if expect == "pilots":
                        expect = [{"word": offset, "value": pilots[(data + offset) & 0xFFF]}
                                  for offset in range(count) if (data + offset) & 0xFFF in pilots]
                    reply = (3 << 28) | (data & 0x00FF0FFF)
                    self.checks.append((read_number, 0, 0xFFFFFFFF, reply, reply))
                    for item in expect:
                        mask = item.get("mask", 0xFFFFFFFF)
                        low = item.get("low", item.get("value", 0)) & 0xFFFFFFFF
                        high = item.get("high", item.get("value", 0)) & 0xFFFFFFFF
                        word = item.get("word", 0) + 1 | (int(item.get("signed", False)) << 31)
                        self.checks.append((read_number, word, mask, low, high))
                read_number += 1
        return entries

    @staticmethod
    def write(address, data):
        words = [(1, 0, header(OP_WRITE, len(data), address))]
        words += [(0, int(index == len(data) - 1), value) for index, value in enumerate(data)]
        return words

    def pilot_words(self, version):
        words = ([], [])
        for points in self.tables[version]:
            halves = [((i & 0xFF) << 8) | (q & 0xFF) for i, q in points]
            words[0].append(halves[0] | (halves[1] << 16))
            words[1].append(halves[2] | (halves[3] << 16))
        return words

    def pilot_packets(self, version):
        words = self.pilot_words(version)
        packets = []
        for ram in range(2):
            for half in range(2):
                base = half * PILOT_WORDS // 2
                packets += self.write(RAM_BASE[ram] + base, words[ram][base:base + PILOT_WORDS // 2])
        return packets

    def pilot_sweep(self, packet):
        # Send pilot writes whose address runs at the reader's pace with an offset
        # that steps by one word from packet to packet, so that some write meets
        # the detector read of its word. Packets of several words also meet it on
        # a word that is followed by another.
        table = self.pilot_words(packet["pilot_sweep"])
        symbol = self.symbol_at_cycle(self.resolve(packet["reader_at"])) - packet.get("lag", 0)
        index = self.frame_of(symbol)[1]
        span = packet.get("span", 16)
        length = packet.get("words", 1)
        sweep = []
        for number, offset in enumerate(range(-span, span + 1)):
            address = min((index + (length + 1) * number + offset) % PILOT_WORDS, PILOT_WORDS - length)
            ram = number % 2
            sweep += self.write(RAM_BASE[ram] + address, table[ram][address:address + length])
        return sweep

    # output

    def build(self):
        self.set_clocks()
        self.set_frames()
        # resolve times on a schedule without resets, then build the real one
        self.resets = []
        self.timing = self.lane_schedule([])
        for reset in self.case.get("reset", []):
            self.resets.append(dict(reset, at_cycle=self.resolve(reset["at"])))
        self.check_resets(self.resets)
        self.timing = self.lane_schedule(self.resets)

        self.kick_symbol = None
        core = None
        if "kick" in self.case:
            core = self.core_schedule(self.resets)
            if self.drain_release is None:
                raise SystemExit(f"{self.name}: a kick needs a drain stall")
            drain = next(stall for stall in self.case["stall"] if stall.get("drain"))
            self.kick_symbol = self.symbol_at_cycle(self.resolve(drain["at"]) + drain["cycles"] // 2)
            frame, index = self.frame_of(self.kick_symbol)
            if index < QUIET_BEFORE or index + QUIET_AFTER > self.preamble:
                raise SystemExit(f"{self.name}: kick symbol {index} of frame {frame} is not inside the preamble")
            self.kick_index = index

        self.tables = {}
        self.table_switch = [(0, 0)]
        for packet in self.case.get("packet", []):
            for key in ("pilots", "pilot_sweep"):
                if key in packet:
                    self.table_switch.append((packet.get("frames_from", 1 << 30), packet[key]))
        for version in {number for start, number in self.table_switch}:
            self.tables[version] = self.pilot_table(version)

        starts = []
        for frame in range(len(self.frame_start) - 1):
            last_sent = self.symbol_at_cycle(self.cycles - 1)
            if self.frame_start[frame] > last_sent:
                break
            starts.append(str(self.send_cycle(self.frame_start[frame])))
        self.notes.append("frames start at cycles " + ", ".join(starts))

        symbols = [word[1] for lane in self.timing for word in lane["words"] if word]
        self.data = self.build_symbols(min(symbols), max(symbols) + 1)
        core = core or self.core_schedule(self.resets)
        self.check_drain()
        cfg = self.packets()
        return core, cfg

    def check_drain(self):
        if self.drain_release is None:
            return
        drain = next(stall for stall in self.case["stall"] if stall.get("drain"))
        start = self.resolve(drain["at"])

        # Estimate the backlog the stall leaves: words sent by the last lane during
        # the stall, less the dozen that the pipeline and skid take as it fills.
        backlog = self.symbol_at_cycle(self.drain_release) - self.symbol_at_cycle(start) - 12
        self.notes.append(f"drain stall {start}..{self.drain_release}, backlog about {backlog} words per line")
        if backlog < 130:
            raise SystemExit(f"{self.name}: drain stall leaves only about {backlog} words")
        if self.drain_release + 1030 > self.cycles:
            raise SystemExit(f"{self.name}: drain window runs past the end of the run")

    def port_checks(self):
        words = [0] * PORT_WORDS
        window = self.case.get("throughput")
        if window:
            start = self.resolve(window["at"])
            end = self.resolve(window["until"])
            if not 0 < start < end < self.cycles:
                raise SystemExit(f"{self.name}: throughput window {start}..{end} is not inside the run")

            # count the aligned symbols that arrive in the window
            sent = self.symbol_at_cycle(end) - self.symbol_at_cycle(start)
            words[0] |= PORT_THROUGHPUT
            words[1:5] = [start, end, sent, window.get("tolerance", 3)]
            self.notes.append(f"throughput window {start}..{end}, {sent} symbols sent by every lane")
        if self.same_streams:
            words[0] |= PORT_SAME_STREAMS
        return words

    def write_files(self, core, cfg):
        folder = ROOT / "build" / "vectors" / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lane_rng = random.Random(self.case.get("seed", 1) * 977 + 1)

        for lane in range(4):
            lines = []
            timing = self.timing[lane]
            for entry, word in enumerate(timing["words"]):
                reset = 0 if timing["reset_low"][entry] else 1
                if word is None:
                    # idle words carry random data and marker bits, which must be ignored
                    value = (reset << 27) | (lane_rng.getrandbits(1) << 25) | lane_rng.getrandbits(24)
                elif word[0] == "junk":
                    value = (reset << 27) | (1 << 26) | lane_rng.getrandbits(24)
                else:
                    marker, samples = self.data[word[1]]
                    i, q = samples[lane]
                    value = (reset << 27) | (1 << 26) | (int(marker) << 25) | ((i & 0xFFF) << 12) | (q & 0xFFF)
                lines.append(f"{value:07x}")
            (folder / f"lane{lane}.hex").write_text("\n".join(lines) + "\n")

        (folder / "core.hex").write_text("".join(f"{value:02x}\n" for value in core))
        cfg_lines = [f"{(at << 34) | (first << 33) | (last << 32) | data:017x}" for at, first, last, data in cfg]
        (folder / "cfg_in.hex").write_text("\n".join(cfg_lines) + "\n" if cfg_lines else "")

        params = [0] * 32
        params[0] = self.core_ps
        params[1] = self.core_first
        params[2:6] = self.lane_ps
        params[6:10] = self.lane_first
        params[10] = self.tx_ps
        params[11] = self.tx_first
        params[12] = self.cycles
        params[13] = len(self.timing[0]["words"])
        params[14] = len(core)
        params[15] = len(cfg)
        flags = FLAG_COMPARE_DEC | FLAG_COMPARE_CFG
        if self.drain_release is not None:
            flags |= FLAG_DRAIN
            params[19] = self.drain_release
        if self.kick_symbol is not None:
            flags |= FLAG_LOOP
            params[20] = self.drain_release
            params[21] = self.drain_release + 600
            params[27] = self.case["kick"].get("big", 48)
            params[28] = self.case["kick"].get("small", 3)
        if "residual" in self.case:
            flags |= FLAG_RESIDUAL
            params[22] = self.resolve(self.case["residual"]["at"])
            params[23] = self.resolve(self.case["residual"]["until"])
            params[24] = self.order
        if "holds" in self.case:
            flags |= FLAG_HOLDS
            params[25] = self.resolve(self.case["holds"]["at"])
            params[26] = self.resolve(self.case["holds"]["until"])
        if self.pattern_words:
            flags |= FLAG_PATTERN
        params[31] = len(self.pattern_words)
        (folder / "pattern.hex").write_text("".join(f"{word:08x}\n" for word in self.pattern_words))
        (folder / "port_checks.hex").write_text("".join(f"{word:08x}\n" for word in self.port_checks()))
        params[18] = flags
        params[30] = len(self.checks)
        check_lines = [f"{(index << 128) | (word << 96) | (mask << 64) | (low << 32) | high:040x}"
                       for index, word, mask, low, high in self.checks]
        (folder / "spec_checks.hex").write_text("".join(line + "\n" for line in check_lines))
        params[29] = self.case.get("seed", 1) * 2654435761 & 0xFFFFFFFF or 1
        (folder / "params.hex").write_text("".join(f"{value & 0xFFFFFFFF:08x}\n" for value in params))
        return folder


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: stimulus.py NAME [NAME ...]")
    for name in sys.argv[1:]:
        stimulus = Stimulus(name)
        core, cfg = stimulus.build()
        folder = stimulus.write_files(core, cfg)
        name = stimulus.name
        for note in stimulus.notes:
            print(f"{name}: {note}")
        print(f"{name}: {stimulus.cycles} core cycles, {len(cfg)} configuration words, written to {folder.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
