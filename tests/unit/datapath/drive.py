"""Cycle driver shared by the datapath bench and the loop check.

It plays the units around cpr_datapath: the decoder port's advance and
advance_next, the deskew's lock-step read strobe, the macro-pin register of
the deskew RAMs and the two pilot RAM wrappers.
"""

from dataclasses import dataclass, field


@dataclass
class Schedule:
    """Per-cycle inputs that do not depend on the datapath."""
    advance: list = field(default_factory=list)
    sample_valid: list = field(default_factory=list)
    restart: list = field(default_factory=list)
    reacquire: list = field(default_factory=list)
    config: list = field(default_factory=list)


class PinRegister:
    """Read issued in cycle c is held from cycle c + 2 until the next read lands."""

    def __init__(self):
        self.strobe = 0
        self.macro = 0
        self.data = 0

    def edge(self, read, value):
        if self.strobe:
            self.data = self.macro
        self.strobe = read
        if read:
            self.macro = value


def make_schedule(rng, cycles, symbols, stall_rate=0.0, bubble_rate=0.0, config=None, events=()):
    """Advance pattern with stalls of 1 to 3 cycles, reads with bubbles."""
    advance = []
    while len(advance) < cycles + 1:
        if rng.random() < stall_rate:
            advance.extend([0] * rng.choice((1, 1, 2, 3)))
        advance.append(1)
    advance = advance[:cycles + 1]
    sample_valid = []
    issued = 0
    for cycle in range(cycles):
        read = advance[cycle] and advance[cycle + 1] and issued < symbols and rng.random() >= bubble_rate
        sample_valid.append(int(read))
        issued += int(read)
    schedule = Schedule(advance=advance, sample_valid=sample_valid,
                        restart=[0] * cycles, reacquire=[0] * cycles,
                        config=[config] * cycles)
    for kind, cycle in events:
        getattr(schedule, kind)[cycle] = 1
    return schedule


def run(datapath, schedule, lane_words, pilot_rams, on_cycle=None):
    """Step the model through the schedule; returns the words pushed to the decoder."""
    lane_pins = [PinRegister() for _ in range(4)]
    pilot_pins = [PinRegister() for _ in range(2)]
    read_index = 0
    pushed = []
    cycles = len(schedule.sample_valid)
    for cycle in range(cycles):
        advance = schedule.advance[cycle]
        advance_next = schedule.advance[cycle + 1]
        sample_valid = schedule.sample_valid[cycle]
        request = datapath.comb(advance=advance, advance_next=advance_next)
        if on_cycle:
            on_cycle(cycle, datapath, request)
        if advance and datapath.out_valid:
            pushed.append(datapath.out_word)
        datapath.clock(
            advance=advance,
            advance_next=advance_next,
            sample_valid=sample_valid,
            lane_word=[pin.data for pin in lane_pins],
            restart=schedule.restart[cycle],
            pilot_rd_data0=pilot_pins[0].data,
            pilot_rd_data1=pilot_pins[1].data,
            reacquire=schedule.reacquire[cycle],
            **schedule.config[cycle],
        )
        for lane, pin in enumerate(lane_pins):
            pin.edge(sample_valid, lane_words[lane][read_index] if sample_valid else 0)
        for ram, pin in enumerate(pilot_pins):
            address = request["pilot_rd_addr"]
            pin.edge(request["pilot_rd_en"], pilot_rams[ram][address])
        read_index += sample_valid
    return pushed
