"""SRAM wrappers as seen from clk_core.

A read issued in cycle c is in the pin register from cycle c + 2 on, and a
write issued in cycle c is seen by reads issued from cycle c + 1 on. A
write and a read of one word issued in the same cycle meet at one falling
edge in the kit's model, where the result depends on the simulator, so
SramCollision is raised instead. The wrappers have no reset, and the
macro finishes the accesses that it registered before a core reset.
reset() therefore completes them in the memory at once and leaves the pin
registers to load at the next clock(), so that a caller that stops
clocking the model during a core reset loses no write.
"""

MASK32 = 0xFFFFFFFF


class SramCollision(Exception):
    """A write and a read of one word issued in the same cycle."""


class _Port:
    """Registered request of one macro port."""

    def __init__(self):
        self.enable = 0
        self.write = 0
        self.addr = 0
        self.data = 0

    def load(self, enable, write, addr, data):
        self.enable = enable & 1
        self.write = write & 1
        self.addr = addr
        self.data = data & MASK32


class _DualPortSram:
    """Macro plus pin registers; port 0 may read or write, port 1 reads."""

    def __init__(self, depth, name):
        self.depth = depth
        self.name = name
        self.mem = [0] * depth
        self.port0 = _Port()
        self.port1 = _Port()
        self.p0_rdata = 0
        self.rd_data = 0
        self.loads = []

    def reset(self):
        self._complete()

    def comb(self):
        return {}

    def _complete(self):
        port0 = self.port0
        port1 = self.port1

        # falling edge after the requests were registered
        if port0.enable and port0.write:
            if port1.enable and port1.addr == port0.addr:
                raise SramCollision(f"{self.name}: write and read of word {port0.addr} in one cycle")
            self.mem[port0.addr] = port0.data
        p0_word = self.mem[port0.addr]
        p1_word = self.mem[port1.addr]

        # pin registers load on the registered strobes at the next rising edge
        if port0.enable and not port0.write:
            self.loads.append(("p0_rdata", p0_word))
        if port1.enable:
            self.loads.append(("rd_data", p1_word))
        port0.load(0, 0, port0.addr, 0)
        port1.load(0, 0, port1.addr, 0)

    def _edge(self, p0_en, p0_we, p0_addr, p0_wdata, rd_en, rd_addr):
        self._complete()
        for name, word in self.loads:
            setattr(self, name, word)
        self.loads = []
        self.port0.load(p0_en, p0_we, p0_addr % self.depth, p0_wdata)
        self.port1.load(rd_en, 0, rd_addr % self.depth, 0)


class Sram512x32(_DualPortSram):
    """sram_512x32: a deskew delay line, port 0 writes and port 1 reads."""

    def __init__(self, name="sram_512x32"):
        super().__init__(512, name)

    def clock(self, wr_en, wr_addr, wr_data, rd_en, rd_addr):
        self._edge(wr_en, wr_en, wr_addr, wr_data, rd_en, rd_addr)


class Sram256x32(_DualPortSram):
    """sram_256x32: a pilot table, port 0 reads and writes, port 1 reads."""

    def __init__(self, name="sram_256x32"):
        super().__init__(256, name)

    def clock(self, p0_en, p0_we, p0_addr, p0_wdata, rd_en, rd_addr):
        self._edge(p0_en, p0_we, p0_addr, p0_wdata, rd_en, rd_addr)
