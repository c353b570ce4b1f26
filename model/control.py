"""Control units: configuration port, registers, decoder port, pass-through."""

import pathlib
import re

PACKAGE_FILE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cpr_pkg.sv"

OP_WRITE = 1
OP_READ = 2
OP_RESPONSE = 3

ADDR_ID = 0x000
ADDR_CONTROL = 0x001
ADDR_LOOP_CM = 0x002
ADDR_LOOP_DM = 0x003
ADDR_DETECT = 0x004
ADDR_LMS = 0x005
ADDR_ACQ_LENGTH = 0x006
ADDR_STATUS = 0x008
ADDR_SKEW = 0x009
ADDR_CM_FREQ = 0x00A
ADDR_DM_FREQ = 0x00B
ID_VALUE = 0x47435052

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1
MASK144 = (1 << 144) - 1


def package_constants(path=PACKAGE_FILE):
    """Return the sized localparams of the package as integers."""
    pattern = re.compile(
        r"localparam\s+logic\s*(?:\[\s*(\d+)\s*:\s*0\s*\])?\s*(\w+)\s*=\s*(\d+)'([hdb])([0-9a-fA-F_]+)\s*;")
    bases = {"h": 16, "d": 10, "b": 2}
    constants = {}
    for match in pattern.finditer(pathlib.Path(path).read_text()):
        width = int(match.group(3))
        value = int(match.group(5).replace("_", ""), bases[match.group(4)])
        if value >= 1 << width:
            raise ValueError(f"{match.group(2)} does not fit {width} bits")
        constants[match.group(2)] = value
    return constants


def reset_values(path=PACKAGE_FILE):
    """Reset values of the registers that the package defines."""
    constants = package_constants(path)
    names = ("LOOP_CM_RESET", "LOOP_DM_RESET", "LMS_STEP_RESET", "ACQ_LENGTH_RESET")
    missing = [name for name in names if name not in constants]
    if missing:
        raise KeyError(f"{path} lacks {', '.join(missing)}")
    return {name: constants[name] for name in names}


class CfgPort:
    """Pin registers, input buffer, packet parser, pilot write slots and responses (cfg_port)."""

    def __init__(self):
        self.reset()

    def reset(self):
        # pin registers and the two-entry input buffer
        self.pin_word = (0, 0, 0)
        self.pin_valid = 0
        self.cfg_in_ready = 0
        self.ready_last = 0
        self.skid_valid = [0, 0]
        self.skid_word = [(0, 0, 0), (0, 0, 0)]
        # parser
        self.write_open = 0
        self.read_busy = 0
        self.addr = 0
        self.left = 0
        self.cfg_error = 0
        self.header_due = 0
        # pilot write request and slots
        self.request_valid = 0
        self.request = (0, 0, 0)
        self.slot_valid = [0, 0]
        self.slot = [(0, 0, 0), (0, 0, 0)]
        self.slot_in = 0
        self.slot_out = 0
        # read in flight and the response register
        self.read_wait = 0
        self.read_avail = 0
        self.read_src = 0
        self.read_last = 0
        self.cfg_out_data = 0
        self.cfg_out_first = 0
        self.cfg_out_last = 0
        self.cfg_out_valid = 0

    @property
    def slot_a_valid(self):
        """A pilot write is waiting in the output slot."""
        return self.slot_valid[self.slot_out]

    @property
    def slot_a_addr(self):
        return self.slot[self.slot_out][1]

    @property
    def slot_b_valid(self):
        return int(all(self.slot_valid))

    def _signals(self, pilot_rd_en, pilot_rd_addr):
        s = {}

        # the oldest buffered word, or the pin word when the buffer is empty
        word_valid = self.pin_valid & self.ready_last
        first, last, data = self.skid_word[0] if self.skid_valid[0] else self.pin_word
        head_valid = self.skid_valid[0] | word_valid

        # take a word
        slot_full = self.slot_valid[0] & self.slot_valid[1]
        request_hold = self.request_valid & slot_full
        parser_ready = 1 - (self.read_busy | request_hold)
        accept = head_valid & parser_ready
        header_in = accept & first
        data_in = accept & (1 - first) & self.write_open

        # check the header
        opcode = (data >> 28) & 0xF
        count = (data >> 16) & 0xFF
        write_ok = int(opcode == OP_WRITE and count != 0 and not last)
        read_ok = int(opcode == OP_READ and count != 0 and last == 1)

        # decode the current word address
        left_one = int(self.left == 1)
        pilot0 = int((self.addr >> 8) == 1)
        pilot1 = int((self.addr >> 8) == 2)
        pilot = pilot0 | pilot1

        word_error = (header_in & (self.write_open | (1 - (write_ok | read_ok)))) | (
            data_in & (last ^ left_one))

        pilot_in = data_in & pilot

        # hold the slot's write while the detector reads the same word
        head_slot_valid = self.slot_valid[self.slot_out]
        head_ram, head_addr, head_data = self.slot[self.slot_out]
        read_match = int(pilot_rd_en == 1 and pilot_rd_addr == head_addr)
        write_go = head_slot_valid & (1 - read_match)

        pilot_pending = self.request_valid | self.slot_valid[0] | self.slot_valid[1]
        read_issue = int(self.read_busy == 1 and self.left != 0 and not self.read_wait
                         and not self.read_avail and not (pilot and pilot_pending))

        out_free = 1 - self.cfg_out_valid
        out_load_data = self.read_avail & (1 - self.header_due) & out_free
        response_done = int(self.read_busy and not self.header_due and self.cfg_out_last
                            and not self.cfg_out_valid)
        read_busy_d = (header_in & read_ok) | (self.read_busy & (1 - response_done))

        en0 = (write_go & (1 - head_ram)) | (read_issue & pilot0)
        en1 = (write_go & head_ram) | (read_issue & pilot1)

        s.update(
            word_valid=word_valid, first=first, last=last, data=data,
            accept=accept, header_in=header_in, data_in=data_in, count=count,
            write_ok=write_ok, read_ok=read_ok, left_one=left_one,
            pilot0=pilot0, pilot1=pilot1, pilot=pilot, word_error=word_error,
            pilot_in=pilot_in, request_hold=request_hold, slot_full=slot_full,
            write_go=write_go, read_issue=read_issue,
            out_load_data=out_load_data, read_busy_d=read_busy_d,
            reg_wr_en=data_in & (1 - pilot),
            reg_rd_en=read_issue & (1 - pilot),
            reg_addr=self.addr,
            reg_wdata=data,
            pilot_p0_en=en0 | (en1 << 1),
            pilot_p0_we=head_slot_valid,
            pilot_p0_addr=head_addr if head_slot_valid else self.addr & 0xFF,
            pilot_p0_wdata=head_data,
        )
        return s

    def comb(self, pilot_rd_en, pilot_rd_addr, **_):
        s = self._signals(pilot_rd_en, pilot_rd_addr)
        names = ("reg_wr_en", "reg_rd_en", "reg_addr", "reg_wdata",
                 "pilot_p0_en", "pilot_p0_we", "pilot_p0_addr", "pilot_p0_wdata")
        return {name: s[name] for name in names}

    def taken(self, pilot_rd_en, pilot_rd_addr):
        """The word that the parser takes in this cycle, as (first, last, data), or None."""
        s = self._signals(pilot_rd_en, pilot_rd_addr)
        return (s["first"], s["last"], s["data"]) if s["accept"] else None

    def clock(self, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
              cfg_out_ready, pilot_rd_en, pilot_rd_addr,
              reg_rdata, pilot_p0_rdata0, pilot_p0_rdata1):
        s = self._signals(pilot_rd_en, pilot_rd_addr)
        if self.header_due and self.cfg_out_valid:
            raise AssertionError("response header due while the response register is full")

        # input buffer and cfg_in_ready
        pin_word = self.pin_word
        skid_pop = s["accept"] & self.skid_valid[0]
        skid_push = s["word_valid"] & (1 - (s["accept"] & (1 - self.skid_valid[0])))
        kept = [self.skid_valid[1], 0] if skid_pop else list(self.skid_valid)
        if kept[1] and skid_push:
            raise AssertionError("word pushed into a full input buffer")
        skid_valid = [kept[0] | skid_push, kept[1] | (skid_push & kept[0])]
        skid_word = list(self.skid_word)
        if skid_pop and self.skid_valid[1]:
            skid_word[0] = self.skid_word[1]
        elif not kept[0]:
            skid_word[0] = pin_word
        if skid_push and kept[0]:
            skid_word[1] = pin_word
        in_ready = int(not skid_valid[0] or (not skid_valid[1] and not self.cfg_in_ready))

        # packet state
        header_due = s["header_in"] & s["read_ok"]
        if s["header_in"]:
            write_open = s["write_ok"]
        elif s["data_in"]:
            write_open = 1 - (s["last"] | s["left_one"])
        else:
            write_open = self.write_open

        # step the word address for writes and reads
        if s["header_in"]:
            addr = s["data"] & 0xFFF
            left = s["count"]
        elif s["data_in"] or s["read_issue"]:
            addr = (self.addr + 1) & 0xFFF
            left = (self.left - 1) & 0xFF
        else:
            addr = self.addr
            left = self.left

        # pilot write request and slots
        request_valid = self.request_valid
        request = self.request
        if not s["request_hold"]:
            request_valid = s["pilot_in"]
            request = (s["pilot1"], self.addr & 0xFF, s["data"])
        slot_push = self.request_valid & (1 - s["slot_full"])
        slot_valid = list(self.slot_valid)
        slot = list(self.slot)
        if s["write_go"]:
            slot_valid[self.slot_out] = 0
        if slot_push:
            slot_valid[self.slot_in] = 1
            slot[self.slot_in] = self.request

        # read in flight
        read_wait = s["read_issue"] & s["pilot"]
        read_avail = (s["read_issue"] & (1 - s["pilot"])) | self.read_wait | (
            self.read_avail & (1 - s["out_load_data"]))
        read_src = self.read_src
        read_last = self.read_last
        if s["read_issue"]:
            read_src = s["pilot0"] | (s["pilot1"] << 1)
            read_last = s["left_one"]

        # response register; cfg_out_ready only clears the valid flag
        out = (self.cfg_out_data, self.cfg_out_first, self.cfg_out_last)
        if self.header_due:
            out = ((OP_RESPONSE << 28) | (self.left << 16) | self.addr, 1, 0)
        elif s["out_load_data"]:
            data = {1: pilot_p0_rdata0, 2: pilot_p0_rdata1}.get(self.read_src, reg_rdata)
            out = (data, 0, self.read_last)
        out_valid = self.header_due | s["out_load_data"] | (self.cfg_out_valid & (1 - cfg_out_ready))

        self.pin_word = (cfg_in_first, cfg_in_last, cfg_in_data & MASK32)
        self.pin_valid = cfg_in_valid
        self.ready_last = self.cfg_in_ready
        self.cfg_in_ready = in_ready
        self.skid_valid = skid_valid
        self.skid_word = skid_word
        self.read_busy = s["read_busy_d"]
        self.header_due = header_due
        self.cfg_error = s["word_error"]
        self.write_open = write_open
        self.addr = addr
        self.left = left
        self.request_valid = request_valid
        self.request = request
        self.slot_valid = slot_valid
        self.slot = slot
        self.slot_in ^= slot_push
        self.slot_out ^= s["write_go"]
        self.read_wait = read_wait
        self.read_avail = read_avail
        self.read_src = read_src
        self.read_last = read_last
        self.cfg_out_data, self.cfg_out_first, self.cfg_out_last = out
        self.cfg_out_valid = out_valid


class CfgRegs:
    """Register file (cfg_regs)."""

    def __init__(self, package_file=PACKAGE_FILE):
        self.defaults = reset_values(package_file)
        self.reset()

    def reset(self):
        self.qam_order = 3
        self.lms_enable = 1
        self.cancel_enable = 1
        self.realign = 0
        self.reacquire = 0
        self.loop_cm = self.defaults["LOOP_CM_RESET"]
        self.loop_dm = self.defaults["LOOP_DM_RESET"]
        self.detect_sel = 0x22
        self.lms_step = self.defaults["LMS_STEP_RESET"]
        self.acq_length = self.defaults["ACQ_LENGTH_RESET"]
        self.align_error_sticky = 0
        self.overrun_sticky = 0
        self.cfg_error_sticky = 0
        self.reg_rdata = 0
        self.write_bus = (0, 0, 0)

    def comb(self):
        return {}

    def read_word(self, addr, locked, tracking, skew, cm_freq, dm_freq):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CONTROL:
            return (self.cancel_enable << 5) | (self.lms_enable << 4) | self.qam_order
        if addr == ADDR_LOOP_CM:
            return self.loop_cm
        if addr == ADDR_LOOP_DM:
            return self.loop_dm
        if addr == ADDR_DETECT:
            return self.detect_sel
        if addr == ADDR_LMS:
            return self.lms_step
        if addr == ADDR_ACQ_LENGTH:
            return self.acq_length
        if addr == ADDR_STATUS:
            return ((self.cfg_error_sticky << 12) | (self.overrun_sticky << 8)
                    | (self.align_error_sticky << 4) | (tracking << 1) | locked)
        if addr == ADDR_SKEW:
            return skew & 0x3FF
        if addr == ADDR_CM_FREQ:
            return cm_freq & 0xFFFF
        if addr == ADDR_DM_FREQ:
            return dm_freq & 0xFFFF
        return 0

    def clock(self, reg_wr_en, reg_rd_en, reg_addr, reg_wdata,
              locked, tracking, align_error, overrun, cfg_error, skew, cm_freq, dm_freq):
        # writes are registered and decoded a cycle after the port takes the word
        write_en, write_addr, write_data = self.write_bus
        self.write_bus = (reg_wr_en, reg_addr, reg_wdata & 0xFFFF)
        reg_wdata = write_data
        write = {addr: write_en and write_addr == addr for addr in (
            ADDR_CONTROL, ADDR_LOOP_CM, ADDR_LOOP_DM, ADDR_DETECT, ADDR_LMS,
            ADDR_ACQ_LENGTH, ADDR_STATUS)}

        rdata = self.reg_rdata
        if reg_rd_en:
            rdata = self.read_word(reg_addr, locked, tracking, skew, cm_freq, dm_freq)

        # sticky bits: an event wins over a clearing write in the same cycle
        clear = reg_wdata if write[ADDR_STATUS] else 0
        align_error_sticky = align_error | (self.align_error_sticky & ~(clear >> 4) & 1)
        overrun_sticky = overrun | (self.overrun_sticky & ~(clear >> 8) & 0xF)
        cfg_error_sticky = cfg_error | (self.cfg_error_sticky & ~(clear >> 12) & 1)

        self.realign = int(write[ADDR_CONTROL]) & (reg_wdata >> 8) & 1
        self.reacquire = int(write[ADDR_CONTROL]) & (reg_wdata >> 9) & 1
        if write[ADDR_CONTROL]:
            self.qam_order = reg_wdata & 0x3
            self.lms_enable = (reg_wdata >> 4) & 1
            self.cancel_enable = (reg_wdata >> 5) & 1
        if write[ADDR_LOOP_CM]:
            self.loop_cm = reg_wdata & 0xFFFF
        if write[ADDR_LOOP_DM]:
            self.loop_dm = reg_wdata & 0xFFFF
        if write[ADDR_DETECT]:
            self.detect_sel = reg_wdata & 0x33
        if write[ADDR_LMS]:
            self.lms_step = reg_wdata & 0xF
        if write[ADDR_ACQ_LENGTH]:
            self.acq_length = reg_wdata & 0xFFFF
        self.align_error_sticky = align_error_sticky
        self.overrun_sticky = overrun_sticky
        self.cfg_error_sticky = cfg_error_sticky
        self.reg_rdata = rdata


class DecPort:
    """Three-entry output buffer towards the decoder (dec_port)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.dec_data = 0
        self.dec_valid = 0
        self.skid_data = 0
        self.skid_valid = 0
        self.spare_data = 0
        self.spare_valid = 0
        self.advance = 1

    def comb(self, in_valid, dec_ready):
        push = in_valid & self.advance
        room_next = (1 - self.spare_valid) & (1 - (self.skid_valid & push))
        return {"advance_next": dec_ready | room_next, "room_next": room_next}

    def clock(self, in_valid, in_word, dec_ready):
        advance_next = self.comb(in_valid, dec_ready)["advance_next"]
        push = in_valid & self.advance
        pop = self.dec_valid & dec_ready
        if dec_ready:
            out_load = push | self.skid_valid
            skid_load = self.spare_valid | (push & self.skid_valid)
            spare_load = 0
        else:
            out_load = push & (1 - self.dec_valid)
            skid_load = push & self.dec_valid & (1 - self.skid_valid)
            spare_load = push & self.skid_valid

        word = in_word & MASK128
        dec_data = self.dec_data
        if out_load:
            dec_data = self.skid_data if self.skid_valid else word
        skid_data = self.skid_data
        if skid_load:
            skid_data = self.spare_data if self.spare_valid else word
        spare_data = word if spare_load else self.spare_data
        dec_valid = push | self.skid_valid | (self.dec_valid & (1 - dec_ready))
        skid_valid = skid_load | (self.skid_valid & (1 - pop))
        spare_valid = spare_load | (self.spare_valid & (1 - pop))

        self.dec_data = dec_data
        self.skid_data = skid_data
        self.spare_data = spare_data
        self.dec_valid = dec_valid
        self.skid_valid = skid_valid
        self.spare_valid = spare_valid
        self.advance = advance_next


class TxPipe:
    """Two clk_tx stages of the transmit bus (tx_pipe)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.stage1 = 0
        self.stage2 = 0
        self.tx_out = 0

    def comb(self):
        return {}

    def clock(self, tx_in):
        self.stage1, self.stage2 = tx_in & MASK144, self.stage1
        self.tx_out = self.stage2
