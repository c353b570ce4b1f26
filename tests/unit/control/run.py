#!/usr/bin/env python3
"""Control unit bench: model against RTL, cycle for cycle."""

import argparse
import os
import pathlib
import random
import shutil
import subprocess
import sys
import time

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model.control import (  # noqa: E402
    ADDR_ACQ_LENGTH, ADDR_CONTROL, ADDR_DETECT, ADDR_ID, ADDR_LMS, ADDR_LOOP_CM,
    ADDR_LOOP_DM, ADDR_STATUS, ID_VALUE, CfgPort, CfgRegs, DecPort, TxPipe, reset_values)

BENCH = pathlib.Path(__file__).resolve().parent
KIT_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8.v"

CORE_OUTPUTS = (
    "cfg_in_ready", "cfg_out_data", "cfg_out_first", "cfg_out_last", "cfg_out_valid", "cfg_error",
    "reg_wr_en", "reg_rd_en", "reg_addr", "reg_wdata", "reg_rdata",
    "pilot_p0_en", "pilot_p0_we", "pilot_p0_addr", "pilot_p0_wdata",
    "pilot_p0_rdata0", "pilot_p0_rdata1", "pilot_rd_en", "pilot_rd_data0", "pilot_rd_data1",
    "qam_order", "loop_cm", "loop_dm", "detect_sel", "lms_step", "lms_enable", "cancel_enable",
    "acq_length", "realign", "reacquire", "dec_data", "dec_valid", "advance", "advance_next")

CORE_INPUTS = (
    "rst_n", "cfg_in_data", "cfg_in_first", "cfg_in_last", "cfg_in_valid", "cfg_out_ready",
    "pilot_rd_req", "pilot_rd_addr", "dec_ready", "in_valid", "in_word",
    "locked", "tracking", "align_error", "overrun", "skew", "cm_freq", "dm_freq")

# status registers whose value follows live inputs
LIVE_REGISTERS = {ADDR_STATUS, 0x009, 0x00A, 0x00B}
LIVE = "live"


class PilotRam:
    """sram_256x32 with the kit macro, as seen at the wrapper's ports."""

    def __init__(self):
        self.mem = [None] * 256
        self.pending_write = None
        self.pending_p0_read = None
        self.pending_p1_read = None
        self.p0_strobe = 0
        self.rd_strobe = 0
        self.p0_rdata = 0
        self.rd_data = 0

    def edge(self, p0_en, p0_we, p0_addr, p0_wdata, rd_en, rd_addr):
        # run the accesses that the macro registered at the previous edge
        if self.pending_write is not None and self.pending_write[0] == self.pending_p1_read:
            raise AssertionError(f"pilot word {self.pending_write[0]} written and read in one cycle")
        dout0 = None
        dout1 = None
        if self.pending_p0_read is not None:
            dout0 = self.mem[self.pending_p0_read]
        if self.pending_p1_read is not None:
            dout1 = self.mem[self.pending_p1_read]
        if self.pending_write is not None:
            self.mem[self.pending_write[0]] = self.pending_write[1]

        # wrapper registers have no reset
        if self.p0_strobe:
            self.p0_rdata = written(dout0)
        if self.rd_strobe:
            self.rd_data = written(dout1)
        self.p0_strobe = p0_en & (1 - p0_we)
        self.rd_strobe = rd_en

        # macro input registers
        self.pending_write = (p0_addr, p0_wdata) if p0_en and p0_we else None
        self.pending_p0_read = p0_addr if p0_en and not p0_we else None
        self.pending_p1_read = rd_addr if rd_en else None


def written(value):
    """Return a word read from the macro, which must have been written."""
    if value is None:
        raise AssertionError("read of a pilot word that was never written")
    return value


class Source:
    """Configuration source that presents a word and holds it until it is taken."""

    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.current = None
        self.gap_prob = 0.2
        self.junk = rng.getrandbits(32)

    def present(self):
        if self.current is None and self.words and self.rng.random() >= self.gap_prob:
            self.current = self.words.pop(0)
        if self.current is None:
            # drive random data and flags while idle
            if self.rng.random() < 0.3:
                self.junk = self.rng.getrandbits(32)
            return self.junk, self.rng.getrandbits(1), self.rng.getrandbits(1), 0
        data, first, last = self.current
        return data, first, last, 1

    def taken(self):
        self.current = None


def header(opcode, count, addr):
    return (opcode << 28) | ((count & 0xFF) << 16) | (addr & 0xFFF)


class PacketMaker:
    """Random packets of every kind, well formed and malformed."""

    def __init__(self, rng):
        self.rng = rng
        self.counts = {}

    def note(self, kind):
        self.counts[kind] = self.counts.get(kind, 0) + 1

    def address(self):
        choice = self.rng.random()
        if choice < 0.45:
            return self.rng.randrange(0, 0x10)
        if choice < 0.85:
            return self.rng.randrange(0x100, 0x300)
        if choice < 0.95:
            return self.rng.randrange(0x300, 0x1000)
        return self.rng.choice([0x0FF, 0x1FF, 0x2FF, 0xFFF, 0xFFE])

    def count(self):
        choice = self.rng.random()
        if choice < 0.6:
            return self.rng.randrange(1, 5)
        if choice < 0.9:
            return self.rng.randrange(1, 32)
        return self.rng.randrange(1, 256)

    def data(self):
        if self.rng.random() < 0.3:
            return self.rng.choice([0, 0xFFFFFFFF, 0x100, 0x200, 0x300, 0x1000, 0x1F10])
        return self.rng.getrandbits(32)

    def junk(self, count):
        return [(self.data(), 0, self.rng.getrandbits(1)) for _ in range(count)]

    def packet(self):
        kind = self.rng.choices(
            ["write", "read", "early_last", "write_header_last", "no_last", "first_inside",
             "bad_opcode", "count_zero", "read_no_last", "stray"],
            [40, 30, 4, 2, 4, 4, 3, 3, 3, 3])[0]
        self.note(kind)
        addr = self.address()
        count = self.count()
        if kind == "write":
            return [(header(1, count, addr), 1, 0)] + [
                (self.data(), 0, int(i == count - 1)) for i in range(count)]
        if kind == "read":
            return [(header(2, count, addr), 1, 1)]
        if kind == "early_last":
            count = max(count, 2)
            cut = self.rng.randrange(1, count)
            return [(header(1, count, addr), 1, 0)] + [
                (self.data(), 0, int(i == cut - 1)) for i in range(cut)]
        if kind == "write_header_last":
            return [(header(1, count, addr), 1, 1)] + self.junk(self.rng.randrange(0, 3))
        if kind == "no_last":
            return [(header(1, count, addr), 1, 0)] + [
                (self.data(), 0, 0) for _ in range(count)] + self.junk(self.rng.randrange(0, 4))
        if kind == "first_inside":
            count = max(count, 2)
            cut = self.rng.randrange(0, count)
            return [(header(1, count, addr), 1, 0)] + [(self.data(), 0, 0) for _ in range(cut)]
        if kind == "bad_opcode":
            opcode = self.rng.choice([0, 3, 4, 7, 8, 15])
            return [(header(opcode, count, addr), 1, self.rng.getrandbits(1))] + self.junk(
                self.rng.randrange(0, 4))
        if kind == "count_zero":
            opcode = self.rng.choice([1, 2])
            return [(header(opcode, 0, addr), 1, int(opcode == 2))] + self.junk(
                self.rng.randrange(0, 3))
        if kind == "read_no_last":
            return [(header(2, count, addr), 1, 0)] + self.junk(self.rng.randrange(0, 3))
        return self.junk(self.rng.randrange(1, 4))

    def table_fill(self):
        words = []
        for base in (0x100, 0x200):
            for start, count in ((0, 255), (255, 1)):
                words.append((header(1, count, base + start), 1, 0))
                words += [(self.data(), 0, int(i == count - 1)) for i in range(count)]
        return words

    def table_rewrite(self, ram):
        count = 255 if self.rng.random() < 0.5 else 64
        start = self.rng.randrange(0, 256 - count + 1)
        base = 0x100 if ram == 0 else 0x200
        self.note("table_rewrite")
        return [(header(1, count, base + start), 1, 0)] + [
            (self.data(), 0, int(i == count - 1)) for i in range(count)]


class Scoreboard:
    """Spec-level view of packets, registers, responses and the decoder stream."""

    def __init__(self, defaults):
        self.defaults = defaults
        self.pilot = [None] * 512
        self.pilot_pending = []
        self.errors = []
        self.reset(0)
        self.responses_checked = 0
        self.response_words = 0
        self.malformed_words = 0
        self.dec_words = 0

    def fail(self, cycle, text):
        if len(self.errors) < 20:
            self.errors.append(f"cycle {cycle}: {text}")
        else:
            self.errors.append(None)

    def reset(self, cycle):
        self.control = 0x33
        self.loop_cm = self.defaults["LOOP_CM_RESET"]
        self.loop_dm = self.defaults["LOOP_DM_RESET"]
        self.detect = 0x22
        self.lms = self.defaults["LMS_STEP_RESET"]
        self.acq = self.defaults["ACQ_LENGTH_RESET"]
        self.open = False
        self.addr = 0
        self.left = 0
        self.expected_responses = []
        self.response = []
        self.pulse_due = {}
        self.error_due = set()
        self.dec_queue = []
        self.in_queue = []
        self.sticky = 0
        self.clear = 0
        self.clear_next = 0
        self.fields_before = None
        self.live_reads = []
        # pilot words accepted but not yet written are lost
        for addr, _ in self.pilot_pending:
            self.pilot[addr] = None
        self.pilot_pending = []

    def value(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_LOOP_CM:
            return self.loop_cm
        if addr == ADDR_LOOP_DM:
            return self.loop_dm
        if addr == ADDR_DETECT:
            return self.detect
        if addr == ADDR_LMS:
            return self.lms
        if addr == ADDR_ACQ_LENGTH:
            return self.acq
        if addr in LIVE_REGISTERS:
            return LIVE
        if 0x100 <= addr < 0x300:
            return self.pilot[addr - 0x100]
        return 0

    def write(self, cycle, addr, data):
        if addr == ADDR_CONTROL:
            self.control = data & 0x33
            for bit, name in ((8, "realign"), (9, "reacquire")):
                if data >> bit & 1:
                    self.pulse_due[(cycle + 2, name)] = True
        elif addr == ADDR_LOOP_CM:
            self.loop_cm = data & 0xFFFF
        elif addr == ADDR_LOOP_DM:
            self.loop_dm = data & 0xFFFF
        elif addr == ADDR_DETECT:
            self.detect = data & 0x33
        elif addr == ADDR_LMS:
            self.lms = data & 0xF
        elif addr == ADDR_ACQ_LENGTH:
            self.acq = data & 0xFFFF
        elif addr == ADDR_STATUS:
            self.clear_next = data & 0x1F10
        elif 0x100 <= addr < 0x300:
            self.pilot[addr - 0x100] = data
            self.pilot_pending.append((addr - 0x100, data))

    def pin_word(self, word):
        self.in_queue.append(word)

    def accept(self, cycle, data, first, last):
        # the parser takes the words accepted at the pins in order, each once
        if not self.in_queue or self.in_queue.pop(0) != (first, last, data):
            self.fail(cycle, f"parser took {(first, last, data)}, not the next word accepted at the pins")
        error = False
        if first:
            error = self.open
            opcode = data >> 28
            count = data >> 16 & 0xFF
            addr = data & 0xFFF
            self.open = False
            if opcode == 1 and count and not last:
                self.open = True
                self.addr = addr
                self.left = count
            elif opcode == 2 and count and last:
                values = [self.value((addr + i) & 0xFFF) for i in range(count)]
                self.expected_responses.append((header(3, count, addr), values))
            else:
                error = True
        elif self.open:
            self.write(cycle, self.addr, data)
            self.addr = (self.addr + 1) & 0xFFF
            self.left -= 1
            if bool(last) != (self.left == 0):
                error = True
            self.open = not last and self.left > 0
        if error:
            self.error_due.add(cycle + 1)
            self.malformed_words += 1

    def live_read(self, addr, inputs):
        if addr == ADDR_STATUS:
            return self.sticky | (inputs["tracking"] << 1) | inputs["locked"]
        if addr == 0x009:
            return inputs["skew"]
        if addr == 0x00A:
            return inputs["cm_freq"]
        return inputs["dm_freq"]

    def end_cycle(self, inputs, cfg_error):
        events = (cfg_error << 12) | (inputs["overrun"] << 8) | (inputs["align_error"] << 4)
        self.sticky = events | (self.sticky & ~self.clear)
        self.clear = self.clear_next
        self.clear_next = 0

    def outputs(self, cycle, out):
        # configuration fields follow a write two cycles after the port takes its word
        fields = {
            "qam_order": self.control & 0x3, "lms_enable": self.control >> 4 & 1,
            "cancel_enable": self.control >> 5 & 1, "loop_cm": self.loop_cm,
            "loop_dm": self.loop_dm, "detect_sel": self.detect, "lms_step": self.lms,
            "acq_length": self.acq,
        }
        expected = dict(self.fields_before or fields)
        self.fields_before = fields
        expected.update({
            "realign": int(self.pulse_due.pop((cycle, "realign"), False)),
            "reacquire": int(self.pulse_due.pop((cycle, "reacquire"), False)),
            "cfg_error": int(cycle in self.error_due),
        })
        self.error_due.discard(cycle)

        # every accepted pilot word is written once, in order
        if out["pilot_p0_we"] and out["pilot_p0_en"]:
            issued = ((out["pilot_p0_en"] >> 1) * 256 + out["pilot_p0_addr"], out["pilot_p0_wdata"])
            if out["pilot_p0_en"] == 3 or not self.pilot_pending or self.pilot_pending.pop(0) != issued:
                self.fail(cycle, f"pilot write {issued} was not the next accepted pilot word")
        for name, value in expected.items():
            if out[name] != value:
                self.fail(cycle, f"{name} is {out[name]:#x}, the packets give {value:#x}")

        # response words
        if out["cfg_out_valid"] and out["cfg_out_ready_in"]:
            self.response.append((out["cfg_out_data"], out["cfg_out_first"], out["cfg_out_last"]))
            if out["cfg_out_last"]:
                self.check_response(cycle)

    def check_response(self, cycle):
        if not self.expected_responses:
            self.fail(cycle, "response without a read")
            self.response = []
            return
        head, values = self.expected_responses.pop(0)
        words = self.response
        self.response = []
        self.responses_checked += 1
        self.response_words += len(words)
        if len(words) != len(values) + 1:
            self.fail(cycle, f"response of {len(words)} words, expected {len(values) + 1}")
            return
        if words[0] != (head, 1, 0):
            self.fail(cycle, f"response header {words[0][0]:#x} flags {words[0][1:]}, expected {head:#x}")
        for index, (word, value) in enumerate(zip(words[1:], values)):
            last = int(index == len(values) - 1)
            if word[1] != 0 or word[2] != last:
                self.fail(cycle, f"response word {index} flags {word[1:]}")
            if value is LIVE:
                value = self.live_reads.pop(0) if self.live_reads else None
            if value is not None and word[0] != value:
                self.fail(cycle, f"response word {index} is {word[0]:#x}, expected {value:#x}")


class HeaderCountOff(CfgPort):
    """A response header with a wrong count, to show that the scoreboard fails."""

    def clock(self, **inputs):
        header_due = self.header_due
        super().clock(**inputs)
        if header_due:
            self.cfg_out_data ^= 1 << 16


class ControlDropsCancel(CfgRegs):
    """A CONTROL register that ignores cancel_enable writes."""

    def clock(self, **inputs):
        kept = self.cancel_enable
        super().clock(**inputs)
        self.cancel_enable = kept


class InputBufferDropsWord(CfgPort):
    """An input buffer that loses a read header in its second entry."""

    def clock(self, **inputs):
        super().clock(**inputs)
        first, _, data = self.skid_word[1]
        if self.skid_valid[1] and first and data >> 28 == 2:
            self.skid_valid[1] = 0


class DroppingSkid(DecPort):
    """A decoder buffer that drops its output word when a second entry is full."""

    def clock(self, in_valid, in_word, dec_ready):
        super().clock(in_valid, in_word, 1 if self.skid_valid else dec_ready)


def generate(cycles, rng, port_class=CfgPort, regs_class=CfgRegs, dec_class=DecPort):
    """Run the model in closed loop with random sources and record every cycle."""
    defaults = reset_values()
    port = port_class()
    regs = regs_class()
    dec = dec_class()
    rams = [PilotRam(), PilotRam()]
    board = Scoreboard(defaults)
    maker = PacketMaker(rng)
    source = Source(rng)
    stim = []
    expect = []
    stats = {"holds": 0, "repeated_holds": 0, "slot_b": 0, "stall_cycles": 0, "resets": 0,
             "resets_mid_packet": 0, "resets_mid_response": 0, "read_after_reset": 0,
             "sticky_races": 0, "back_pressure": 0, "pilot_reads": 0, "dec_in": 0}

    reset_left = 10
    next_reset = rng.randrange(2000, 6000)
    stage_valid = 0
    stage_word = 0
    pilot_index = 0
    dec_mode = "high"
    dec_phase = 0
    out_mode = "high"
    collide = False
    status = {"locked": 0, "tracking": 0, "skew": 0, "cm_freq": 0, "dm_freq": 0}
    source.words = maker.table_fill()
    tables_filled = False
    last_mode_change = 0

    for cycle in range(cycles):
        # change traffic modes now and then
        if cycle - last_mode_change > rng.randrange(200, 2000):
            last_mode_change = cycle
            dec_mode = rng.choice(["high", "random", "stall_sweep", "long"])
            out_mode = rng.choice(["high", "high", "random", "slow"])
            collide = rng.random() < 0.5
            source.gap_prob = rng.choice([0.0, 0.0, 0.1, 0.5])
        if len(source.words) < 4 and tables_filled:
            if rng.random() < 0.08:
                source.words += maker.table_rewrite(rng.randrange(2))
            else:
                source.words += maker.packet()

        # resets, some in the middle of packets and responses
        if reset_left == 0 and cycle >= next_reset:
            reset_left = rng.randrange(8, 20)
            next_reset = cycle + reset_left + rng.randrange(500, 8000)
            stats["resets"] += 1
            stats["resets_mid_packet"] += port.write_open
            stats["resets_mid_response"] += port.read_busy
        rst_n = 0 if reset_left > 0 else 1
        if reset_left > 0:
            reset_left -= 1

        # present a register read in the first cycle after some releases
        if rst_n and cycle > 0 and not stim[cycle - 1]["rst_n"] and rng.random() < 0.5:
            if source.current is not None:
                source.words.insert(0, source.current)
            source.current = (header(2, rng.randrange(1, 5), rng.randrange(0, 12)), 1, 1)
            stats["read_after_reset"] += 1

        # configuration source and response sink
        data, first, last, valid = source.present()
        if out_mode == "high":
            out_ready = 1
        elif out_mode == "random":
            out_ready = int(rng.random() < 0.6)
        else:
            out_ready = int(rng.random() < 0.1)

        # decoder back-pressure: stalls of 1, 2 and 3 cycles at every phase
        if dec_mode == "high":
            dec_ready = 1
        elif dec_mode == "random":
            dec_ready = int(rng.random() < 0.7)
        elif dec_mode == "stall_sweep":
            dec_phase = (dec_phase + 1) % 29
            dec_ready = 0 if dec_phase in (3, 9, 10, 16, 17, 18, 25) else 1
        else:
            dec_ready = int((cycle // 37) % 3 != 0)

        # pilot reader, once the tables hold data, sometimes on the address of the waiting write
        port_idle = not (port.pin_valid and port.ready_last or port.skid_valid[0] or port.request_valid
                         or any(port.slot_valid))
        if not tables_filled and not source.words and source.current is None and port_idle:
            tables_filled = True
        pilot_req = int(rst_n == 1 and tables_filled and rng.random() < 0.85)
        if rng.random() < 0.002:
            pilot_index = 0
        read_addr = pilot_index
        if collide and port.slot_a_valid and rng.random() < 0.7:
            read_addr = port.slot_a_addr
            if rng.random() < 0.8:
                dec_ready = 1

        # status events, some in the cycle of a clearing write
        align_error = int(rng.random() < 0.01)
        overrun = rng.getrandbits(4) if rng.random() < 0.02 else 0
        if regs.write_bus[0] and regs.write_bus[1] == ADDR_STATUS and rng.random() < 0.5:
            align_error = rng.getrandbits(1)
            overrun = rng.getrandbits(4)
        if rng.random() < 0.01:
            status = {"locked": rng.getrandbits(1), "tracking": rng.getrandbits(1),
                      "skew": rng.getrandbits(10), "cm_freq": rng.getrandbits(16),
                      "dm_freq": rng.getrandbits(16)}

        inputs = dict(rst_n=rst_n, cfg_in_data=data, cfg_in_first=first, cfg_in_last=last,
                      cfg_in_valid=valid, cfg_out_ready=out_ready, pilot_rd_req=pilot_req,
                      pilot_rd_addr=read_addr, dec_ready=dec_ready, in_valid=stage_valid,
                      in_word=stage_word, align_error=align_error, overrun=overrun, **status)
        stim.append(inputs)

        # reset holds every register of the core domain
        if not rst_n:
            port.reset()
            regs.reset()
            dec.reset()
            board.reset(cycle)

        advance_next = dec.comb(in_valid=stage_valid, dec_ready=dec_ready)["advance_next"]
        pilot_rd_en = pilot_req & dec.advance & advance_next
        port_comb = port.comb(cfg_in_data=data, cfg_in_first=first, cfg_in_last=last,
                              cfg_in_valid=valid, cfg_out_ready=out_ready,
                              pilot_rd_en=pilot_rd_en, pilot_rd_addr=read_addr)
        out = dict(
            cfg_in_ready=port.cfg_in_ready, cfg_out_data=port.cfg_out_data,
            cfg_out_first=port.cfg_out_first, cfg_out_last=port.cfg_out_last,
            cfg_out_valid=port.cfg_out_valid, cfg_error=port.cfg_error,
            reg_rdata=regs.reg_rdata, pilot_p0_rdata0=rams[0].p0_rdata,
            pilot_p0_rdata1=rams[1].p0_rdata, pilot_rd_en=pilot_rd_en,
            pilot_rd_data0=rams[0].rd_data, pilot_rd_data1=rams[1].rd_data,
            qam_order=regs.qam_order, loop_cm=regs.loop_cm, loop_dm=regs.loop_dm,
            detect_sel=regs.detect_sel, lms_step=regs.lms_step, lms_enable=regs.lms_enable,
            cancel_enable=regs.cancel_enable, acq_length=regs.acq_length, realign=regs.realign,
            reacquire=regs.reacquire, dec_data=dec.dec_data, dec_valid=dec.dec_valid,
            advance=dec.advance, advance_next=advance_next, **port_comb)
        expect.append(out)

        # spec-level checks of this cycle
        board_view = dict(out, cfg_out_ready_in=out_ready)
        if rst_n:
            board.outputs(cycle, board_view)
            if out["reg_rd_en"] and out["reg_addr"] in LIVE_REGISTERS:
                board.live_reads.append(board.live_read(out["reg_addr"], inputs))
        if rst_n and valid and port.cfg_in_ready:
            board.pin_word((first, last, data))
        taken = port.taken(pilot_rd_en, read_addr) if rst_n else None
        if taken is not None:
            board.accept(cycle, taken[2], taken[0], taken[1])
        if rst_n and stage_valid and dec.advance:
            board.dec_queue.append(stage_word)
            stats["dec_in"] += 1
        if rst_n and dec.dec_valid and dec_ready:
            if not board.dec_queue or board.dec_queue.pop(0) != dec.dec_data:
                board.fail(cycle, "decoder word lost, duplicated or out of order")
            board.dec_words += 1
        if rst_n and cycle > 0 and stim[cycle - 1]["rst_n"] and expect[cycle - 1]["advance_next"] != dec.advance:
            board.fail(cycle, "advance differs from advance_next of the cycle before")

        if rst_n:
            board.end_cycle(inputs, port.cfg_error)

        # coverage
        if port.slot_a_valid and pilot_rd_en and read_addr == port.slot_a_addr:
            stats["holds"] += 1
            if cycle > 0 and expect[cycle - 1]["pilot_p0_we"] and not expect[cycle - 1]["pilot_p0_en"]:
                stats["repeated_holds"] += 1
        if port.slot_b_valid:
            stats["slot_b"] += 1
        if dec.advance == 0:
            stats["stall_cycles"] += 1
        if port.cfg_out_valid and not out_ready:
            stats["back_pressure"] += 1
        if pilot_rd_en:
            stats["pilot_reads"] += 1
        if (align_error or overrun) and regs.write_bus[0] and regs.write_bus[1] == ADDR_STATUS and rst_n:
            stats["sticky_races"] += 1

        # rising edge
        if valid and port.cfg_in_ready and rst_n:
            source.taken()
        pre = dict(reg_rdata=regs.reg_rdata, p0_rdata0=rams[0].p0_rdata,
                   p0_rdata1=rams[1].p0_rdata, cfg_error=port.cfg_error, advance=dec.advance)
        for index, ram in enumerate(rams):
            ram.edge(port_comb["pilot_p0_en"] >> index & 1, port_comb["pilot_p0_we"],
                     port_comb["pilot_p0_addr"], port_comb["pilot_p0_wdata"],
                     pilot_rd_en, read_addr)
        if rst_n:
            port.clock(cfg_in_data=data, cfg_in_first=first, cfg_in_last=last,
                       cfg_in_valid=valid, cfg_out_ready=out_ready, pilot_rd_en=pilot_rd_en,
                       pilot_rd_addr=read_addr, reg_rdata=pre["reg_rdata"],
                       pilot_p0_rdata0=pre["p0_rdata0"], pilot_p0_rdata1=pre["p0_rdata1"])
            regs.clock(reg_wr_en=port_comb["reg_wr_en"], reg_rd_en=port_comb["reg_rd_en"],
                       reg_addr=port_comb["reg_addr"], reg_wdata=port_comb["reg_wdata"],
                       locked=status["locked"], tracking=status["tracking"],
                       align_error=align_error, overrun=overrun, cfg_error=pre["cfg_error"],
                       skew=status["skew"], cm_freq=status["cm_freq"], dm_freq=status["dm_freq"])
            dec.clock(in_valid=stage_valid, in_word=stage_word, dec_ready=dec_ready)
            if pilot_rd_en:
                pilot_index = (pilot_index + 1) & 0xFF

        # the datapath's stage-2 register moves on advance
        if not rst_n:
            stage_valid = 0
        elif pre["advance"]:
            stage_valid = int(rng.random() < 0.9)
            stage_word = rng.getrandbits(128)

        if cycle % 50000 == 0 and cycle and port_class is CfgPort:
            print(f"  model: {cycle} cycles", flush=True)

    stats["packets"] = dict(sorted(maker.counts.items()))
    stats["responses_checked"] = board.responses_checked
    stats["response_words"] = board.response_words
    stats["malformed_words"] = board.malformed_words
    stats["dec_words"] = board.dec_words
    return stim, expect, board, stats


def generate_tx(args, rng):
    pipe = TxPipe()
    stim = []
    expect = []
    history = []
    reset_left = 10
    for cycle in range(args.tx_cycles):
        if reset_left == 0 and rng.random() < 0.0005:
            reset_left = rng.randrange(8, 20)
        rst_n = 0 if reset_left > 0 else 1
        if reset_left > 0:
            reset_left -= 1
        tx_in = rng.getrandbits(144) if rng.random() < 0.9 else rng.choice([0, (1 << 144) - 1])
        stim.append((rst_n, tx_in))
        if not rst_n:
            pipe.reset()
            history = []
        expect.append(pipe.tx_out)
        if rst_n:
            pipe.clock(tx_in=tx_in)
            history.append(tx_in)
            if len(history) > 2 and pipe.tx_out != history[-2]:
                raise AssertionError("model pass-through is not two cycles")
    return stim, expect


def write_stimulus(path, stim):
    with open(path, "w") as handle:
        for row in stim:
            handle.write(" ".join(f"{row[name]:x}" for name in CORE_INPUTS) + "\n")


def build(build_dir, threads):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog" / KIT_SRAM
    if not kit.exists():
        raise SystemExit(f"FAIL: kit SRAM model {kit} not found")
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator not found")
    cells = pathlib.Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [REPO / "rtl" / name for name in (
        "cpr_pkg.sv", "late_mux.sv", "cfg_port.sv", "cfg_regs.sv", "dec_port.sv", "tx_pipe.sv", "sram_256x32.sv")]
    sources += [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    binaries = {}
    for variant, xor in (("good", 0), ("broken_hold", 1)):
        obj = build_dir / f"obj_{variant}"
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--timescale", "1ns/1ps", "--top-module", "control_tb",
                   f"-GHOLD_ADDR_XOR=8'h{xor:02x}", "--Mdir", str(obj), "-o", "control_tb",
                   *map(str, sources), str(kit), str(BENCH / "control_tb.sv")]
        print(f"build: verilator ({variant})", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        (build_dir / f"verilator_{variant}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit(f"FAIL: verilator build ({variant}) returned {result.returncode}")
        binaries[variant] = obj / "control_tb"
    return binaries


def simulate(binary, build_dir, tag):
    paths = {name: build_dir / f"{tag}_{name}.txt" for name in ("resp", "tx_resp")}
    command = [str(binary), f"+stim={build_dir / 'stim.txt'}", f"+resp={paths['resp']}",
               f"+tx_stim={build_dir / 'tx_stim.txt'}", f"+tx_resp={paths['tx_resp']}"]
    print(f"simulate: {tag}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    (build_dir / f"{tag}_sim.log").write_text(log)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: simulation {tag} returned {result.returncode}\n{log[-2000:]}")
    return paths, log


def compare(expect, resp_path, tx_expect, tx_resp_path, log, inject=False):
    """Return a list of mismatch lines; an unparsed or short file is a failure."""
    problems = []
    warnings = [line for line in log.splitlines() if "WARNING" in line]
    if warnings:
        problems.append(f"kit SRAM model: {len(warnings)} warnings, first: {warnings[0].strip()}")
    lines = resp_path.read_text().splitlines()
    if len(lines) != len(expect):
        problems.append(f"core: {len(lines)} response lines, expected {len(expect)}")
    if inject and expect:
        victim = expect[len(expect) // 2]
        victim["dec_data"] ^= 1
    for cycle, (line, want) in enumerate(zip(lines, expect)):
        fields = line.split()
        if len(fields) != len(CORE_OUTPUTS):
            problems.append(f"core cycle {cycle}: cannot parse {line!r}")
            break
        for name, text in zip(CORE_OUTPUTS, fields):
            try:
                got = int(text, 16)
            except ValueError:
                problems.append(f"core cycle {cycle}: {name} is {text!r}")
                continue
            if got != want[name]:
                problems.append(f"core cycle {cycle}: {name} RTL {got:#x} model {want[name]:#x}")
        if len(problems) > 30:
            break
    tx_lines = tx_resp_path.read_text().splitlines()
    if len(tx_lines) != len(tx_expect):
        problems.append(f"transmit: {len(tx_lines)} lines, expected {len(tx_expect)}")
    for cycle, (line, want) in enumerate(zip(tx_lines, tx_expect)):
        try:
            got = int(line, 16)
        except ValueError:
            problems.append(f"transmit cycle {cycle}: cannot parse {line!r}")
            break
        if got != want:
            problems.append(f"transmit cycle {cycle}: RTL {got:#x} model {want:#x}")
            if len(problems) > 40:
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--tx-cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default=str(REPO / "build" / "control"))
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build) / f"seed{args.seed}"
    build_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    started = time.time()

    print(f"model: {args.cycles} core cycles, seed {args.seed}", flush=True)
    stim, expect, board, stats = generate(args.cycles, rng)
    tx_stim, tx_expect = generate_tx(args, rng)
    write_stimulus(build_dir / "stim.txt", stim)
    with open(build_dir / "tx_stim.txt", "w") as handle:
        for rst_n, tx_in in tx_stim:
            handle.write(f"{rst_n:x} {tx_in:x}\n")
    for key, value in stats.items():
        print(f"  {key}: {value}")

    failures = []
    if board.errors:
        failures += [f"scoreboard: {text}" for text in board.errors if text]
    for key in ("holds", "slot_b", "resets", "resets_mid_packet", "resets_mid_response",
                "read_after_reset", "sticky_races", "back_pressure"):
        if not stats[key]:
            failures.append(f"coverage: no {key} in this run")

    binaries = build(pathlib.Path(args.build), args.threads)
    paths, log = simulate(binaries["good"], build_dir, "good")
    problems = compare(expect, paths["resp"], tx_expect, paths["tx_resp"], log)
    failures += problems
    print(f"compare: {len(problems)} mismatches over {len(expect)} core and {len(tx_expect)} transmit cycles")

    # the checks must fail on a known bad input
    for name, options in (("wrong response count", {"port_class": HeaderCountOff}),
                          ("lost cancel_enable write", {"regs_class": ControlDropsCancel}),
                          ("second buffer entry that loses read headers", {"port_class": InputBufferDropsWord}),
                          ("skid buffer that drops words", {"dec_class": DroppingSkid})):
        bad_board = generate(20000, random.Random(args.seed), **options)[2]
        if not bad_board.errors:
            failures.append(f"self-check: the scoreboard passed a model with a {name}")
        else:
            print(f"self-check: scoreboard caught a model with a {name} ({bad_board.errors[0]})")
    injected = compare(expect, paths["resp"], tx_expect, paths["tx_resp"], log, inject=True)
    expect[len(expect) // 2]["dec_data"] ^= 1
    if not injected:
        failures.append("self-check: a corrupted expected word was not caught")
    else:
        print(f"self-check: corrupted expected word caught ({injected[0]})")
    paths_bad, log_bad = simulate(binaries["broken_hold"], build_dir, "broken_hold")
    broken = compare(expect, paths_bad["resp"], tx_expect, paths_bad["tx_resp"], log_bad)
    if not any("kit SRAM model" in text for text in broken):
        failures.append("self-check: a port comparing the wrong read address gave no kit warning")
    else:
        print(f"self-check: wrong hold address caught ({broken[0]})")

    print(f"time: {time.time() - started:.0f} s")
    if failures:
        for text in failures[:40]:
            print(f"  {text}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
