"""Gannat-CPR top-level model."""

from dataclasses import dataclass, field

from model.control import CfgPort, CfgRegs, DecPort
from model.datapath import Datapath
from model.front import Deskew, LaneFifo
from model.sram import Sram256x32, Sram512x32

INPUT_DELAY_PS = 1000
LANES = 4


@dataclass
class Stimulus:
    params: list
    lanes: list
    core: list
    cfg: list


@dataclass
class Result:
    dec_words: list = field(default_factory=list)
    dec_cycles: list = field(default_factory=list)
    cfg_words: list = field(default_factory=list)


class ResetSync:
    """Two flops, asserted asynchronously, released on the domain's clock."""

    def __init__(self):
        self.meta = 0
        self.out = 0

    def assert_now(self):
        self.meta = 0
        self.out = 0

    def clock(self, port):
        if port:
            self.out = self.meta
            self.meta = 1


class CfgSource:
    """The testbench's configuration source."""

    def __init__(self, entries):
        self.entries = entries
        self.index = 0
        self.valid = 0

    def word(self):
        if not self.valid:
            return 0, 0, 0, 0
        entry = self.entries[self.index]
        data = entry & 0xFFFFFFFF
        last = (entry >> 32) & 1
        first = (entry >> 33) & 1
        return 1, first, last, data

    def update(self, accepted, cycle):
        if accepted:
            self.index += 1
        if self.index < len(self.entries):
            earliest = self.entries[self.index] >> 34
            self.valid = int(earliest <= cycle)
        else:
            self.valid = 0


class GannatCpr:
    def __init__(self, cancel_taps=3):
        self.fifos = [LaneFifo() for _ in range(LANES)]
        self.deskew = Deskew()
        self.deskew_rams = [Sram512x32() for _ in range(LANES)]
        self.pilot_rams = [Sram256x32() for _ in range(2)]
        self.datapath = Datapath(cancel_taps=cancel_taps)
        self.cfg_port = CfgPort()
        self.cfg_regs = CfgRegs()
        self.dec_port = DecPort()
        self.core_sync = ResetSync()
        self.lane_syncs = [ResetSync() for _ in range(LANES)]

    # core domain reset, asserted between edges
    def reset_core(self):
        self.core_sync.assert_now()
        for fifo in self.fifos:
            fifo.reset_rd()
        self.deskew.reset()
        self.datapath.reset()
        self.cfg_port.reset()
        self.cfg_regs.reset()
        self.dec_port.reset()

    def reset_lane(self, lane):
        self.lane_syncs[lane].assert_now()
        self.fifos[lane].reset_wr()

    def lane_edge(self, lane, pins):
        sync = self.lane_syncs[lane]
        wr_rst_n = sync.out
        data = pins & 0xFFFFFF
        marker = (pins >> 25) & 1
        valid = (pins >> 26) & 1
        port = (pins >> 27) & 1
        self.fifos[lane].clock_wr(wr_rst_n=wr_rst_n, in_data=data, in_valid=valid, in_marker=marker)
        sync.clock(port)

    def core_edge(self, pins, source, result, cycle):
        rst_n = self.core_sync.out
        dec_ready = (pins >> 1) & 1
        cfg_out_ready = (pins >> 2) & 1
        cfg_in_valid, cfg_in_first, cfg_in_last, cfg_in_data = source.word()

        regs = self.cfg_regs
        datapath = self.datapath

        # combinational signals of this cycle
        dec = self.dec_port.comb(in_valid=datapath.out_valid, dec_ready=dec_ready)
        advance = self.dec_port.advance
        advance_next = dec["advance_next"]

        fifo_not_empty = [fifo.not_empty for fifo in self.fifos]
        fifo_word = [fifo.rd_word for fifo in self.fifos]
        fifo_word_valid = [fifo.word_valid(self.deskew.restart) for fifo in self.fifos]
        lane_active = [fifo.lane_active for fifo in self.fifos]
        fifo_overrun = [fifo.overrun for fifo in self.fifos]
        ram_rd_word = [ram.rd_data & 0x1FFFFFF for ram in self.deskew_rams]
        realign = regs.realign

        deskew_inputs = dict(
            fifo_not_empty=fifo_not_empty,
            fifo_word=fifo_word,
            fifo_word_valid=fifo_word_valid,
            lane_active=lane_active,
            fifo_overrun=fifo_overrun,
            ram_rd_word=ram_rd_word,
            advance=advance,
            advance_next=advance_next,
            realign=realign,
        )
        deskew = self.deskew.comb(**deskew_inputs)

        lane_word = ram_rd_word
        pilot_rd_data0 = self.pilot_rams[0].rd_data
        pilot_rd_data1 = self.pilot_rams[1].rd_data
        data = datapath.comb(advance=advance, advance_next=advance_next)

        cfg_inputs = dict(
            cfg_in_data=cfg_in_data,
            cfg_in_first=cfg_in_first,
            cfg_in_last=cfg_in_last,
            cfg_in_valid=cfg_in_valid,
            cfg_out_ready=cfg_out_ready,
            pilot_rd_en=data["pilot_rd_en"],
            pilot_rd_addr=data["pilot_rd_addr"],
        )
        cfg = self.cfg_port.comb(**cfg_inputs)

        # transfers seen by the testbench just before the edge
        if self.dec_port.dec_valid and dec_ready:
            result.dec_words.append(self.dec_port.dec_data)
            result.dec_cycles.append(cycle)
        if self.cfg_port.cfg_out_valid and cfg_out_ready:
            word = (self.cfg_port.cfg_out_first << 33) | (self.cfg_port.cfg_out_last << 32)
            result.cfg_words.append(word | self.cfg_port.cfg_out_data)
        accepted = cfg_in_valid and self.cfg_port.cfg_in_ready

        # the macros and their pin registers have no reset
        pilot_p0_rdata0 = self.pilot_rams[0].p0_rdata
        pilot_p0_rdata1 = self.pilot_rams[1].p0_rdata
        for lane, ram in enumerate(self.deskew_rams):
            ram.clock(
                wr_en=deskew["ram_wr_en"][lane],
                wr_addr=deskew["ram_wr_addr"][lane],
                wr_data=deskew["ram_wr_data"][lane],
                rd_en=deskew["ram_rd_en"],
                rd_addr=deskew["ram_rd_addr"][lane],
            )

        for index, ram in enumerate(self.pilot_rams):
            ram.clock(
                p0_en=(cfg["pilot_p0_en"] >> index) & 1,
                p0_we=cfg["pilot_p0_we"],
                p0_addr=cfg["pilot_p0_addr"],
                p0_wdata=cfg["pilot_p0_wdata"],
                rd_en=data["pilot_rd_en"],
                rd_addr=data["pilot_rd_addr"],
            )

        if rst_n:
            self._clock_core(dec_ready, advance, advance_next, deskew, deskew_inputs, data, cfg,
                             cfg_inputs, lane_word, pilot_rd_data0, pilot_rd_data1,
                             pilot_p0_rdata0, pilot_p0_rdata1)
        self.core_sync.clock(pins & 1)
        return accepted

    def _clock_core(self, dec_ready, advance, advance_next, deskew, deskew_inputs, data, cfg,
                    cfg_inputs, lane_word, pilot_rd_data0, pilot_rd_data1,
                    pilot_p0_rdata0, pilot_p0_rdata1):
        regs = self.cfg_regs
        datapath = self.datapath
        locked = self.deskew.locked
        skew = self.deskew.skew
        align_error = self.deskew.align_error
        restart = self.deskew.restart
        tracking = datapath.tracking
        cm_freq = datapath.cm_freq
        dm_freq = datapath.dm_freq
        reacquire = regs.reacquire
        out_valid = datapath.out_valid
        out_word = datapath.out_word
        cfg_error = self.cfg_port.cfg_error
        reg_rdata = regs.reg_rdata
        fifo_overrun = deskew_inputs["fifo_overrun"]

        for lane, fifo in enumerate(self.fifos):
            fifo.clock_rd(rd_en=deskew["fifo_rd_en"][lane], flush=self.deskew.restart, rd_rst_n=1)

        self.deskew.clock(**deskew_inputs)

        datapath.clock(
            advance=advance,
            advance_next=advance_next,
            sample_valid=deskew["sample_valid"],
            lane_word=lane_word,
            restart=restart,
            pilot_rd_data0=pilot_rd_data0,
            pilot_rd_data1=pilot_rd_data1,
            qam_order=regs.qam_order,
            loop_cm=regs.loop_cm,
            loop_dm=regs.loop_dm,
            detect_sel=regs.detect_sel,
            lms_step=regs.lms_step,
            lms_enable=regs.lms_enable,
            cancel_enable=regs.cancel_enable,
            acq_length=regs.acq_length,
            reacquire=reacquire,
        )

        self.cfg_port.clock(
            reg_rdata=reg_rdata,
            pilot_p0_rdata0=pilot_p0_rdata0,
            pilot_p0_rdata1=pilot_p0_rdata1,
            **cfg_inputs,
        )

        regs.clock(
            reg_wr_en=cfg["reg_wr_en"],
            reg_rd_en=cfg["reg_rd_en"],
            reg_addr=cfg["reg_addr"],
            reg_wdata=cfg["reg_wdata"],
            locked=locked,
            tracking=tracking,
            align_error=align_error,
            overrun=sum(bit << lane for lane, bit in enumerate(fifo_overrun)),
            cfg_error=cfg_error,
            skew=skew,
            cm_freq=cm_freq,
            dm_freq=dm_freq,
        )

        self.dec_port.clock(in_valid=out_valid, in_word=out_word, dec_ready=dec_ready)

    def run(self, stimulus):
        params = stimulus.params
        core_period = params[0]
        core_first = params[1]
        lane_period = params[2:6]
        lane_first = params[6:10]
        cycles = params[12]
        end_time = core_first + cycles * core_period

        source = CfgSource(stimulus.cfg)
        result = Result()
        self.reset_core()
        for lane in range(LANES):
            self.reset_lane(lane)

        # pin values as applied 1 ns after each edge
        core_pins = 0
        lane_pins = [0] * LANES
        core_index = 0
        lane_index = [0] * LANES
        accepted = 0

        # event sources: (time, order, kind, domain)
        events = []
        for lane in range(LANES):
            events.append([lane_first[lane], "lane_edge", lane])
            events.append([lane_first[lane] + INPUT_DELAY_PS, "lane_pins", lane])
        events.append([core_first, "core_edge", None])
        events.append([core_first + INPUT_DELAY_PS, "core_pins", None])

        last_edge = {}
        while True:
            event = min(events, key=lambda item: item[0])
            now, kind, lane = event
            if now >= end_time:
                break
            if kind == "core_edge":
                self._check_coincidence(last_edge, now, "core")
                accepted = self.core_edge(core_pins, source, result, core_index)
                event[0] += core_period
            elif kind == "core_pins":
                source.update(accepted, core_index)
                entry = stimulus.core[min(core_index, len(stimulus.core) - 1)] if stimulus.core else 0
                if (core_pins & 1) and not (entry & 1):
                    self.reset_core()
                core_pins = entry
                core_index += 1
                event[0] += core_period
            elif kind == "lane_edge":
                self._check_coincidence(last_edge, now, f"lane{lane}")
                self.lane_edge(lane, lane_pins[lane])
                event[0] += lane_period[lane]
            else:
                entries = stimulus.lanes[lane]
                entry = entries[min(lane_index[lane], len(entries) - 1)] if entries else 0
                if (lane_pins[lane] >> 27) & 1 and not (entry >> 27) & 1:
                    self.reset_lane(lane)
                lane_pins[lane] = entry
                lane_index[lane] += 1
                event[0] += lane_period[lane]
        return result

    @staticmethod
    def _check_coincidence(last_edge, now, name):
        for other, time in last_edge.items():
            if other != name and "core" in (name, other) and time == now:
                raise RuntimeError(f"model: edges of {name} and {other} coincide at {now} ps")
        last_edge[name] = now
