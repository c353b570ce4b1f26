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
    """Packet parser, pilot write slots and response generator (cfg_port)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.cfg_in_ready = 0
        self.write_open = 0
        self.read_busy = 0
        self.addr = 0
        self.left = 0
        self.cfg_error = 0
        self.slot_a_valid = 0
        self.slot_a_ram = 0
        self.slot_a_addr = 0
        self.slot_a_data = 0
        self.slot_b_valid = 0
        self.slot_b_ram = 0
        self.slot_b_addr = 0
        self.slot_b_data = 0
        self.header_due = 0
        self.read_wait = 0
        self.read_avail = 0
        self.read_src = 0
        self.read_last = 0
        self.cfg_out_data = 0
        self.cfg_out_first = 0
        self.cfg_out_last = 0
        self.cfg_out_valid = 0

    def _signals(self, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
                 cfg_out_ready, pilot_rd_en, pilot_rd_addr):
        s = {}

        # take a word
        accept = cfg_in_valid & self.cfg_in_ready
        header_in = accept & cfg_in_first
        data_in = accept & (1 - cfg_in_first) & self.write_open

        # check the header
        opcode = (cfg_in_data >> 28) & 0xF
        count = (cfg_in_data >> 16) & 0xFF
        write_ok = int(opcode == OP_WRITE and count != 0 and not cfg_in_last)
        read_ok = int(opcode == OP_READ and count != 0 and cfg_in_last == 1)

        # decode the current word address
        left_one = int(self.left == 1)
        pilot0 = int((self.addr >> 8) == 1)
        pilot1 = int((self.addr >> 8) == 2)
        pilot = pilot0 | pilot1

        word_error = (header_in & (self.write_open | (1 - (write_ok | read_ok)))) | (
            data_in & (cfg_in_last ^ left_one))

        pilot_in = data_in & pilot

        # hold a pilot write that meets a detector read of the same word
        read_match = int(pilot_rd_en == 1 and pilot_rd_addr == self.slot_a_addr)
        write_held = self.slot_a_valid & read_match
        write_go = self.slot_a_valid & (1 - read_match)

        read_issue = int(self.read_busy == 1 and self.left != 0 and not self.read_wait
                         and not self.read_avail and not (pilot and self.slot_a_valid))

        out_free = (1 - self.cfg_out_valid) | cfg_out_ready
        out_load_data = self.read_avail & (1 - self.header_due) & out_free
        response_done = self.cfg_out_valid & self.cfg_out_last & cfg_out_ready
        read_busy_d = (header_in & read_ok) | (self.read_busy & (1 - response_done))

        en0 = (write_go & (1 - self.slot_a_ram)) | (read_issue & pilot0)
        en1 = (write_go & self.slot_a_ram) | (read_issue & pilot1)

        s.update(
            accept=accept, header_in=header_in, data_in=data_in, count=count,
            write_ok=write_ok, read_ok=read_ok, left_one=left_one,
            pilot0=pilot0, pilot1=pilot1, pilot=pilot, word_error=word_error,
            pilot_in=pilot_in, write_held=write_held, read_issue=read_issue,
            out_load_data=out_load_data, read_busy_d=read_busy_d,
            reg_wr_en=data_in & (1 - pilot),
            reg_rd_en=read_issue & (1 - pilot),
            reg_addr=self.addr,
            reg_wdata=cfg_in_data,
            pilot_p0_en=en0 | (en1 << 1),
            pilot_p0_we=self.slot_a_valid,
            pilot_p0_addr=self.slot_a_addr if self.slot_a_valid else self.addr & 0xFF,
            pilot_p0_wdata=self.slot_a_data,
        )
        return s

    def comb(self, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
             cfg_out_ready, pilot_rd_en, pilot_rd_addr):
        s = self._signals(cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
                          cfg_out_ready, pilot_rd_en, pilot_rd_addr)
        names = ("reg_wr_en", "reg_rd_en", "reg_addr", "reg_wdata",
                 "pilot_p0_en", "pilot_p0_we", "pilot_p0_addr", "pilot_p0_wdata")
        return {name: s[name] for name in names}

    def clock(self, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
              cfg_out_ready, pilot_rd_en, pilot_rd_addr,
              reg_rdata, pilot_p0_rdata0, pilot_p0_rdata1):
        s = self._signals(cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid,
                          cfg_out_ready, pilot_rd_en, pilot_rd_addr)
        if self.header_due and self.cfg_out_valid:
            raise AssertionError("response header due while the response register is full")

        # input ready and packet state
        in_ready = 1 - (s["read_busy_d"] | s["write_held"])
        header_due = s["header_in"] & s["read_ok"]
        if s["header_in"]:
            write_open = s["write_ok"]
        elif s["data_in"]:
            write_open = 1 - (cfg_in_last | s["left_one"])
        else:
            write_open = self.write_open

        # step the word address for writes and reads
        if s["header_in"]:
            addr = cfg_in_data & 0xFFF
            left = s["count"]
        elif s["data_in"] or s["read_issue"]:
            addr = (self.addr + 1) & 0xFFF
            left = (self.left - 1) & 0xFF
        else:
            addr = self.addr
            left = self.left

        # pilot write slots
        slot_a_valid = self.slot_b_valid | s["write_held"] | s["pilot_in"]
        slot_b_valid = s["write_held"] & (self.slot_b_valid | s["pilot_in"])
        slot_a = (self.slot_a_ram, self.slot_a_addr, self.slot_a_data)
        slot_b = (self.slot_b_ram, self.slot_b_addr, self.slot_b_data)
        incoming = (s["pilot1"], self.addr & 0xFF, cfg_in_data)
        if not s["write_held"] and (self.slot_b_valid or s["pilot_in"]):
            slot_a = slot_b if self.slot_b_valid else incoming
        if not self.slot_b_valid and s["write_held"] and s["pilot_in"]:
            slot_b = incoming

        # read in flight
        read_wait = s["read_issue"] & s["pilot"]
        read_avail = (s["read_issue"] & (1 - s["pilot"])) | self.read_wait | (
            self.read_avail & (1 - s["out_load_data"]))
        read_src = self.read_src
        read_last = self.read_last
        if s["read_issue"]:
            read_src = s["pilot0"] | (s["pilot1"] << 1)
            read_last = s["left_one"]

        # response register
        out = (self.cfg_out_data, self.cfg_out_first, self.cfg_out_last, self.cfg_out_valid)
        if self.header_due:
            header = (OP_RESPONSE << 28) | (self.left << 16) | self.addr
            out = (header, 1, 0, 1)
        elif s["out_load_data"]:
            data = {1: pilot_p0_rdata0, 2: pilot_p0_rdata1}.get(self.read_src, reg_rdata)
            out = (data, 0, self.read_last, 1)
        elif cfg_out_ready:
            out = (out[0], out[1], out[2], 0)

        self.cfg_in_ready = in_ready
        self.read_busy = s["read_busy_d"]
        self.header_due = header_due
        self.cfg_error = s["word_error"]
        self.write_open = write_open
        self.addr = addr
        self.left = left
        self.slot_a_valid = slot_a_valid
        self.slot_b_valid = slot_b_valid
        self.slot_a_ram, self.slot_a_addr, self.slot_a_data = slot_a
        self.slot_b_ram, self.slot_b_addr, self.slot_b_data = slot_b
        self.read_wait = read_wait
        self.read_avail = read_avail
        self.read_src = read_src
        self.read_last = read_last
        self.cfg_out_data, self.cfg_out_first, self.cfg_out_last, self.cfg_out_valid = out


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
        write = {addr: reg_wr_en and reg_addr == addr for addr in (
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
    """Two-entry skid buffer towards the decoder (dec_port)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.dec_data = 0
        self.dec_valid = 0
        self.skid_data = 0
        self.skid_valid = 0
        self.advance = 1

    def comb(self, in_valid, dec_ready):
        push = in_valid & self.advance
        room_next = (1 - self.dec_valid) | ((1 - self.skid_valid) & (1 - push))
        return {"advance_next": dec_ready | room_next}

    def clock(self, in_valid, in_word, dec_ready):
        advance_next = self.comb(in_valid, dec_ready)["advance_next"]
        push = in_valid & self.advance
        pop = self.dec_valid & dec_ready
        out_load = (push & ((1 - self.dec_valid) | pop)) | (pop & self.skid_valid)
        skid_load = push & self.dec_valid & (1 - pop)

        dec_data = self.dec_data
        if out_load:
            dec_data = self.skid_data if self.skid_valid else in_word & MASK128
        skid_data = in_word & MASK128 if skid_load else self.skid_data
        dec_valid = push | self.skid_valid | (self.dec_valid & (1 - dec_ready))
        skid_valid = skid_load | (self.skid_valid & (1 - pop))

        self.dec_data = dec_data
        self.skid_data = skid_data
        self.dec_valid = dec_valid
        self.skid_valid = skid_valid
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
