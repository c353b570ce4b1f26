"""Lane elastic buffers, deskew and reset synchronizers.

A lane FIFO spans two clocks, so its lane edge (clock_wr) and core edge
(clock_rd) are separate calls, each reading the other side's registers as
they stand. Step the edges of all clocks in time order, with no two at the
same time, and call reset_wr(), reset_rd() or Deskew.reset() at the moment
a reset is asserted.
"""

MASK24 = (1 << 24) - 1
MASK25 = (1 << 25) - 1

FIFO_DEPTH = 16
LINE_WORDS = 512
SEARCH_LIMIT = 506
LANES = 4


def gray(value):
    return value ^ (value >> 1)


class ResetSync:
    """reset_sync: asserts at once, releases on the second edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.meta = 0
        self.sync = 0

    def rst_out_n(self, test_mode=0):
        return self.sync | test_mode

    def clock(self, rst_in_n):
        if not rst_in_n:
            self.meta = 0
            self.sync = 0
            return
        self.sync = self.meta
        self.meta = 1


class LaneFifo:
    """lane_fifo: 16 x 25-bit asynchronous FIFO with the reset handshake."""

    def __init__(self):
        self.mem = [0] * FIFO_DEPTH
        self.wr_bin = 0
        self.wr_gray = 0
        self.overrun_toggle = 0
        self.reset_wr()
        self.reset_rd()

    def reset(self):
        self.__init__()

    # lane side registers with an asynchronous reset
    def reset_wr(self):
        self.in_data = 0
        self.in_valid = 0
        self.in_marker = 0
        self.wr_ready = 0
        self.overrun_holdoff = 0
        self.rd_gray_meta = 0
        self.rd_gray_sync = 0
        self.rd_stop_meta = 0
        self.rd_stop_sync = 0

    # every core side register
    def reset_rd(self):
        self.rd_bin = 0
        self.rd_gray = 0
        self.rd_stop = 1
        self.rd_word = 0
        self.rd_word_valid = 0
        self.discard = 0
        self.discard_to = 0
        self.overrun_seen = 0
        self.overrun = 0
        self.wr_gray_meta = 0
        self.wr_gray_sync = 0
        self.wr_ready_meta = 0
        self.wr_ready_sync = 0
        self.overrun_meta = 0
        self.overrun_sync = 0

    @property
    def lane_active(self):
        return 1 - self.rd_stop

    @property
    def not_empty(self):
        return int(not self.rd_stop and self.rd_gray != self.wr_gray_sync)

    def comb(self):
        return {"not_empty": self.not_empty}

    def clock_wr(self, in_data, in_valid, in_marker, wr_rst_n=1):
        wr_open = self.wr_ready & (1 - self.rd_stop_sync)
        sync = self.rd_gray_sync
        full = int(self.wr_gray == (sync ^ 0b11000))
        wr_push = wr_open & self.in_valid & (1 - full)
        wr_drop = wr_open & self.in_valid & full
        overrun_flip = wr_drop & int(self.overrun_holdoff == 0)

        # registers without a reset
        mem_index = self.wr_bin & (FIFO_DEPTH - 1)
        mem_word = (self.in_marker << 24) | self.in_data
        if self.rd_stop_sync:
            wr_bin = 0
        elif wr_push:
            wr_bin = (self.wr_bin + 1) & 31
        else:
            wr_bin = self.wr_bin
        if self.rd_stop_sync:
            overrun_toggle = 0
        else:
            overrun_toggle = self.overrun_toggle ^ overrun_flip

        # registers with the lane reset
        wr_ready = self.wr_ready | int(self.rd_stop_sync == 1 and self.wr_bin == 0)
        if overrun_flip:
            overrun_holdoff = 3
        elif self.overrun_holdoff:
            overrun_holdoff = self.overrun_holdoff - 1
        else:
            overrun_holdoff = 0
        rd_gray_meta = self.rd_gray
        rd_gray_sync = self.rd_gray_meta
        rd_stop_meta = self.rd_stop
        rd_stop_sync = self.rd_stop_meta

        if wr_push:
            self.mem[mem_index] = mem_word
        if wr_bin != self.wr_bin:
            self.wr_bin = wr_bin
            self.wr_gray = gray(wr_bin)
        self.overrun_toggle = overrun_toggle
        if not wr_rst_n:
            self.reset_wr()
            return
        self.in_data = in_data & MASK24
        self.in_valid = in_valid & 1
        self.in_marker = in_marker & 1
        self.wr_ready = wr_ready
        self.overrun_holdoff = overrun_holdoff
        self.rd_gray_meta = rd_gray_meta
        self.rd_gray_sync = rd_gray_sync
        self.rd_stop_meta = rd_stop_meta
        self.rd_stop_sync = rd_stop_sync

    def word_valid(self, flush):
        """The word register's flag, which a flush drops in its own cycle."""
        return self.rd_word_valid & (1 - flush)

    def clock_rd(self, rd_en, flush=0, rd_rst_n=1):
        if not rd_rst_n:
            self.reset_rd()
            return
        rd_start = self.wr_ready_sync and self.wr_gray_sync == 0 and not self.overrun_sync
        discarding = self.discard & int(self.rd_gray != self.discard_to)
        if flush:
            rd_pop = 0
        elif self.discard:
            rd_pop = self.not_empty & discarding
        else:
            rd_pop = rd_en & self.not_empty

        # words written before a flush are read out and dropped
        if self.rd_stop:
            discard, discard_to = 0, self.discard_to
        elif flush:
            discard, discard_to = 1, self.wr_gray_sync
        elif self.rd_gray == self.discard_to:
            discard, discard_to = 0, self.discard_to
        else:
            discard, discard_to = self.discard, self.discard_to

        if self.rd_stop:
            rd_stop = 0 if rd_start else 1
            rd_bin = 0
        else:
            rd_stop = 1 - self.wr_ready_sync
            rd_bin = (self.rd_bin + rd_pop) & 31
        rd_word = self.mem[self.rd_bin & (FIFO_DEPTH - 1)] if rd_pop else self.rd_word
        overrun = (1 - self.rd_stop) & (self.overrun_sync ^ self.overrun_seen)

        self.overrun_seen = self.overrun_sync
        self.overrun = overrun
        self.overrun_sync = self.overrun_meta
        self.overrun_meta = self.overrun_toggle
        self.wr_ready_sync = self.wr_ready_meta
        self.wr_ready_meta = self.wr_ready
        self.wr_gray_sync = self.wr_gray_meta
        self.wr_gray_meta = self.wr_gray
        self.rd_word_valid = rd_pop & (1 - self.discard)
        self.discard = discard
        self.discard_to = discard_to
        self.rd_word = rd_word
        self.rd_bin = rd_bin
        self.rd_gray = gray(rd_bin)
        self.rd_stop = rd_stop


class Deskew:
    """deskew_ctrl with its four deskew_lane instances.

    Inputs are per lane lists of four values (fifo_not_empty, fifo_word,
    fifo_word_valid, lane_active, fifo_overrun, ram_rd_word) and the
    scalars advance, advance_next and realign. The caller evaluates each
    LaneFifo.comb() and the decoder port's comb() before this comb().
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.marker_seen = [0] * LANES
        self.wr_addr = [0] * LANES
        self.rd_addr = [0] * LANES
        self.count = [0] * LANES
        self.all_active = 0
        self.locked = 0
        self.skew = 0
        self.check_s1 = 0
        self.check_s2 = 0
        self.restart = 0
        self.align_error = 0

    def comb(self, fifo_not_empty, fifo_word, fifo_word_valid, lane_active,
             fifo_overrun, ram_rd_word, advance, advance_next, realign):
        all_active = int(all(lane_active))
        fifo_rd_en = []
        ram_wr_en = []
        marker_seen_next = []
        search_overflow = []
        for lane in range(LANES):
            occupancy = self.count[lane] + fifo_word_valid[lane]
            fifo_rd_en.append(fifo_not_empty[lane] & int(occupancy < LINE_WORDS))
            marker = (fifo_word[lane] >> 24) & 1
            write = fifo_word_valid[lane] & (self.marker_seen[lane] | (marker & all_active))
            ram_wr_en.append(write)
            marker_seen_next.append(self.marker_seen[lane] | write)
            search_overflow.append(write & int(self.count[lane] >= SEARCH_LIMIT))

        read_markers = [(word >> 24) & 1 for word in ram_rd_word]
        marker_mismatch = self.check_s2 & int(0 < sum(read_markers) < LANES)
        align_event = ((1 - self.locked) & int(any(search_overflow))) | marker_mismatch
        lane_dropped = self.all_active & (1 - all_active)
        restart_event = align_event | int(any(fifo_overrun)) | (realign & 1) | lane_dropped
        clear = restart_event | (1 - all_active)
        has_word = all(count != 0 for count in self.count)
        ram_rd_en = self.locked & int(has_word) & advance & advance_next
        last_marker = (1 - self.locked) & int(all(marker_seen_next))

        return {
            "fifo_rd_en": fifo_rd_en,
            "ram_wr_en": ram_wr_en,
            "ram_wr_addr": list(self.wr_addr),
            "ram_wr_data": [word & MASK25 for word in fifo_word],
            "ram_rd_en": ram_rd_en,
            "ram_rd_addr": list(self.rd_addr),
            "sample_valid": ram_rd_en,
            "all_active": all_active,
            "marker_seen_next": marker_seen_next,
            "align_event": align_event,
            "restart_event": restart_event,
            "clear": clear,
            "last_marker": last_marker,
        }

    def clock(self, fifo_not_empty, fifo_word, fifo_word_valid, lane_active,
              fifo_overrun, ram_rd_word, advance, advance_next, realign, rst_n=1):
        if not rst_n:
            self.reset()
            return
        out = self.comb(fifo_not_empty, fifo_word, fifo_word_valid, lane_active,
                        fifo_overrun, ram_rd_word, advance, advance_next, realign)
        clear = out["clear"]
        ram_rd_en = out["ram_rd_en"]

        if clear:
            marker_seen = [0] * LANES
            wr_addr = [0] * LANES
            rd_addr = [0] * LANES
            count = [0] * LANES
        else:
            marker_seen = out["marker_seen_next"]
            wr_addr = [(self.wr_addr[lane] + out["ram_wr_en"][lane]) % LINE_WORDS for lane in range(LANES)]
            rd_addr = [(self.rd_addr[lane] + ram_rd_en) % LINE_WORDS for lane in range(LANES)]
            count = [self.count[lane] + out["ram_wr_en"][lane] - ram_rd_en for lane in range(LANES)]
        skew = self.skew
        if not clear and out["last_marker"]:
            skew = max(self.count)

        self.locked = (1 - clear) & (self.locked | out["last_marker"])
        self.skew = skew
        self.check_s2 = (1 - clear) & self.check_s1
        self.check_s1 = (1 - clear) & ram_rd_en
        self.all_active = out["all_active"]
        self.restart = out["restart_event"]
        self.align_error = out["align_event"]
        self.marker_seen = marker_seen
        self.wr_addr = wr_addr
        self.rd_addr = rd_addr
        self.count = count
