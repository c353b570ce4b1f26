#!/usr/bin/env python3
"""RTL change on the routed netlist"""

import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
CELL_PATTERN = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"rtl_change: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_functions(path):
    """Output functions of the kit's cells from Liberty, in sum-of-products form"""
    with open(path) as stream:
        text = stream.read()
    functions = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        end = text.find("cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?function\s*:\s*"([^"]+)")', body):
            functions.setdefault(name, {})[pin.group(1)] = pin.group(3)
    if not functions:
        fail(f"no cell functions in {path}")
    return functions


def evaluate(function, values):
    """Three-valued value of a sum of products, None for unknown"""
    result = 0
    for product in function.split("|"):
        value = 1
        for literal in product.replace("(", "").replace(")", "").split("&"):
            literal = literal.strip()
            inverted = literal.startswith("!")
            bit = values.get(literal.lstrip("!"))
            if bit is not None and inverted:
                bit = 1 - bit
            if bit == 0:
                value = 0
                break
            if bit is None:
                value = None
        if value == 1:
            return 1
        if value is None:
            result = None
    return result


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = {}
        self.nets = {}
        for match in CELL_PATTERN.finditer(body):
            master, name, pins = match.group(1), bare(match.group(2)), match.group(3)
            connections = {pin: bare(net) for pin, net in PIN_PATTERN.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                self.nets.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"no cells read from {path}")
        self.reached = {}
        self.functions = {}

    def value(self, net, fixed, memo):
        """Value of a net with some nets fixed and every other source unknown"""
        if net in fixed:
            return fixed[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.driver(net)
        if driver is None or self.is_register(driver):
            return None
        master, pins = self.cells[driver]
        out = [pin for pin, name in pins.items() if name == net and pin in OUTPUTS][0]
        function = self.functions.get(master, {}).get(out)
        if function is None:
            return None
        inputs = {pin: self.value(name, fixed, memo) for pin, name in pins.items() if pin not in OUTPUTS}
        memo[net] = evaluate(function, inputs)
        return memo[net]

    def kind(self, name):
        return self.cells[name][0].split("__")[-1]

    def is_register(self, name):
        return re.match(r"s?(df|edf)", self.kind(name)) is not None

    def is_repeater(self, name):
        return re.match(r"(clk)?(buf|inv)_|clkinv_|clkinvlp_|clkdlybuf", self.kind(name)) is not None

    def driver(self, net):
        drivers = [name for name, pin in self.nets.get(net, []) if pin in OUTPUTS]
        return drivers[0] if drivers else None

    def loads(self, net):
        return [(name, pin) for name, pin in self.nets.get(net, []) if pin not in OUTPUTS]

    def has_output(self, name):
        return any(pin in OUTPUTS for pin in self.cells[name][1])

    def output(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if pin in OUTPUTS]
        if len(nets) != 1:
            fail(f"{name} has {len(nets)} outputs")
        return nets[0]

    def family(self, root):
        """Nets that repeat a net through buffers and inverters, with their polarity"""
        polarity = {root: 0}
        pending = [root]
        while pending:
            net = pending.pop()
            for name, pin in self.loads(net):
                if self.is_repeater(name):
                    out = self.output(name)
                    if out not in polarity:
                        polarity[out] = polarity[net] ^ ("inv" in self.kind(name))
                        pending.append(out)
        return polarity

    def reach(self, net):
        """Register pins that a net reaches through logic, scan inputs left out"""
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = set()
        found = set()
        for name, pin in self.loads(net):
            if self.is_register(name):
                if pin not in ("SCD", "SCE"):
                    found.add(f"{name}/{pin}")
            elif self.kind(name).startswith(("sdlclkp", "dlclkp")):
                found.add(f"{name}/{pin}")
            elif self.cells[name][0].startswith("sky130_fd_sc") and self.has_output(name):
                found |= self.reach(self.output(name))
        self.reached[net] = found
        return found


def register_of(pin):
    return re.sub(r"\$_.*", "", pin.split("/")[0])


class Plan:
    def __init__(self):
        self.lines = []
        self.count = 0

    def name(self, stem):
        self.count += 1
        return f"rtl_change_{stem}_{self.count}"

    def add(self, line):
        self.lines.append(line)


def tcl(text):
    return "{" + text + "}"


# Read without advance
# The lock-step read and the NCO step took read_ready_q and advance through one NAND. The
# new read needs read_ready_q alone, so that gate becomes an inverter.
def read_without_advance(netlist, plan):
    ready = "u_deskew.read_ready_q"
    advance = netlist.family("advance")
    gates = [name for name, pin in netlist.loads(ready) if pin not in ("SCD",) and not netlist.is_register(name)]
    if len(gates) != 1 or not netlist.kind(gates[0]).startswith("nand2"):
        fail(f"{ready} should feed one NAND2 besides scan, found {gates}")
    gate = gates[0]
    inputs = {pin: net for pin, net in netlist.cells[gate][1].items() if pin not in OUTPUTS}
    other = [net for net in inputs.values() if net != ready]
    if len(other) != 1 or other[0] not in advance or advance[other[0]] != 0:
        fail(f"{gate} should take advance with {ready}, takes {inputs}")
    plan.add(f"replace_cell {tcl(gate)} sky130_fd_sc_hd__inv_2 {plan.name('read')} "
             f"{{A {tcl(ready)} Y {tcl(netlist.output(gate))}}}")
    print(f"rtl_change: {gate} (NAND2 of {ready} and advance) becomes an inverter of {ready}")


# Load the first valid bit in every cycle
def valid_on_free_clock(netlist, plan):
    register = "u_datapath.valid_s6_q$_DFF_PN0_"
    if register not in netlist.cells:
        fail(f"no register {register}")
    plan.add(f"move_to_free_leaf {tcl(register)}")
    print(f"rtl_change: {register} moves to a clock leaf without a gate")


# Add the proportional steps only in cycles that advance
# The steps were within 0.35 ns of the NCO registers' setup, and advance_q sits beside the
# decoder port, about 600 um from the NCOs. The RTL therefore gates them with a copy of
# advance_q (advance_copy_q), which this change puts beside the gates as several copies of
# six gates each. Where a step register drives a single buffer, that buffer becomes a gate a
# size larger, so the path gains no stage. The copies' input is buffered at advance_next's driver
# and halfway, to keep the decoder port's own paths as they were. The scan chain keeps its
# connection to each register's output.
GATE_SIZES = {"1": "2", "2": "4"}


def gate_proportional_steps(netlist, plan):
    registers = sorted(name for name in netlist.cells if re.match(r"u_datapath\.prop_(a|b|dm)_s5_q\[\d+\]\$", name))
    if len(registers) < 60:
        fail(f"only {len(registers)} proportional-step registers found")
    source = "u_dec_port.advance_q$_DFF_PN1_"
    if source not in netlist.cells or "SET_B" not in netlist.cells[source][1]:
        fail(f"no register {source} with a set pin")
    advance_next = netlist.cells[source][1]["D"]
    near = plan.name("advance_next_near")
    half = plan.name("advance_next_half")
    plan.add(f"add_cell {near} sky130_fd_sc_hd__buf_4 {{A {tcl(advance_next)} X {near}_net}} {tcl(source)}")
    plan.add(f"add_cell {half} sky130_fd_sc_hd__buf_4 {{A {near}_net X {half}_net}} "
             f"{{{tcl(source)} {tcl(registers[len(registers) // 2])}}}")

    paths = set()
    replaced = 0
    for register in registers:
        pins = netlist.cells[register][1]
        output = pins["Q"]
        path = re.match(r"u_datapath\.(prop_\w+)_s5_q", register).group(1)
        paths.add(path)
        loads = [(name, pin) for name, pin in netlist.loads(output) if pin != "SCD"]
        if not loads:
            fail(f"{register} drives no logic")
        gate = plan.name("prop")
        kind = netlist.kind(loads[0][0])
        single = re.match(r"(clk)?buf_(\d+)$", kind) if len(loads) == 1 else None
        if single:
            size = GATE_SIZES.get(single.group(2), "4")
            buffer = loads[0][0]
            plan.add(f"replace_cell {tcl(buffer)} sky130_fd_sc_hd__and2_{size} {gate} "
                     f"{{A {tcl(output)} B {{advance_{path}}} X {tcl(netlist.output(buffer))}}}")
            replaced += 1
        else:
            net = f"{gate}_net"
            plan.add(f"add_cell {gate} sky130_fd_sc_hd__and2_2 {{A {tcl(output)} B {{advance_{path}}} X {tcl(net)}}} "
                     f"{tcl(register)}")
            for name, pin in loads:
                plan.add(f"move_pin {tcl(name)} {pin} {tcl(net)}")
    for path in sorted(paths):
        plan.add(f"add_advance_copies advance_{path} {half}_net")
    print(f"rtl_change: {len(registers)} proportional-step registers gated by copies of advance_copy_q, "
          f"{replaced} through their own buffer made a gate")


# Drop a word in each flush cycle
# The pointers of each lane FIFO count on the new pop, and the word register and its flag
# keep the old one, which the RTL calls rd_take. Synthesis shaped rd_take differently in each
# lane, so it is found as the one net that joins the flush, the stop flag and the discard
# flag and reaches every word and pointer register. The flush pop is built anew from the
# pointers.
def pop_in_flush(netlist, plan, lane):
    prefix = f"u_lane_fifo{lane}."

    def register(stem):
        names = [name for name in netlist.cells if name.startswith(stem + "$") and netlist.is_register(name)]
        if len(names) != 1:
            fail(f"lane {lane}: expected one register {stem}, found {names}")
        return names[0]

    def output(stem):
        return netlist.cells[register(stem)][1]["Q"]

    stop = output(prefix + "rd_stop_q")
    flush = output("u_deskew.restart_q")
    discard = output(prefix + "discard_q")
    read_gray = [output(f"{prefix}rd_gray_q[{bit}]") for bit in range(5)]
    write_gray = [output(f"{prefix}u_wr_gray_sync.sync_q[{bit}]") for bit in range(5)]
    pointers = {f"{prefix}rd_bin_q", f"{prefix}rd_gray_q"}
    kept = {f"{prefix}rd_word_q", f"{prefix}rd_word_valid_q"}
    words = {name for name in netlist.cells if name.startswith(prefix + "rd_word_q[") and netlist.is_register(name)}
    if len(words) != 25:
        fail(f"lane {lane}: {len(words)} word registers")
    targets = {f"{name}/D" for name in words}
    targets |= {f"{register(f'{prefix}rd_gray_q[{bit}]')}/D" for bit in range(5)}

    # Collect the logic in front of the word registers
    fanin = {}

    def sources(net):
        if net in fanin:
            return fanin[net]
        fanin[net] = set()
        driver = netlist.driver(net)
        found = {net}
        if driver is not None and not netlist.is_register(driver) and netlist.cells[driver][0].startswith("sky130_fd_sc"):
            for pin, source in netlist.cells[driver][1].items():
                if pin not in OUTPUTS:
                    found |= sources(source)
        fanin[net] = found
        return found

    candidates = []
    for name in words:
        sources(netlist.cells[name][1]["D"])
    for net, found in fanin.items():
        driver = netlist.driver(net)
        if driver is None or netlist.is_register(driver) or netlist.is_repeater(driver):
            continue
        if {stop, flush, discard} <= found and targets <= netlist.reach(net):
            candidates.append(net)
    if len(candidates) != 1:
        fail(f"lane {lane}: expected one net for rd_take, found {candidates}")
    take_root = candidates[0]

    # Find whether the root is rd_take or its inverse: a stopped FIFO takes nothing
    root_stopped = netlist.value(take_root, {stop: 1}, {})
    root_flushed = netlist.value(take_root, {flush: 1}, {})
    if root_stopped is None or root_stopped != root_flushed:
        fail(f"lane {lane}: {take_root} reads {root_stopped} when stopped and {root_flushed} in a flush")
    inverted = root_stopped

    family = netlist.family(take_root)
    take = {net: polarity ^ inverted for net, polarity in family.items()}
    moves = []
    for net, polarity in take.items():
        for name, pin in netlist.loads(net):
            if netlist.is_repeater(name):
                continue
            reached = ({f"{name}/{pin}"} if netlist.is_register(name) else netlist.reach(netlist.output(name)))
            groups = {re.sub(r"\[\d+\]$", "", register_of(item)) for item in reached}
            if groups <= pointers:
                moves.append((name, pin, polarity))
            elif not groups <= kept:
                fail(f"lane {lane}: {name}/{pin} on {net} reaches {sorted(groups)}")
    if not moves:
        fail(f"lane {lane}: no pointer logic takes rd_take")
    anchors = tcl(" ".join(sorted({name for name, _, _ in moves})))

    # Take the restart from a buffer that already serves this lane
    # restart_q drives a few buffers across the die, and the first route of this change,
    # which hung the four lanes' new gates on its output, took it to 0.194 pF and 1.79 ns.
    # A buffer of the true restart is taken before an inverted one.
    lane_registers = pointers | kept
    local_flush = []
    for net, polarity in netlist.family(flush).items():
        if net == flush:
            continue
        for name, pin in netlist.loads(net):
            if netlist.is_repeater(name) or netlist.is_register(name) or not netlist.has_output(name):
                continue
            reached = netlist.reach(netlist.output(name))
            if any(re.sub(r"\[\d+\]$", "", register_of(item)) in lane_registers for item in reached):
                local_flush.append((polarity, net))
                break
    if not local_flush:
        fail(f"lane {lane}: no buffered restart serves the lane")
    flush_inverted, flush_input = sorted(local_flush)[0]

    # Flush pop: restart, not stopped and not empty
    differ = []
    for bit in range(5):
        gate = plan.name(f"differ{lane}_{bit}")
        plan.add(f"add_cell {gate} sky130_fd_sc_hd__xor2_1 "
                 f"{{A {tcl(read_gray[bit])} B {tcl(write_gray[bit])} X {tcl(gate + '_net')}}} {anchors}")
        differ.append(gate + "_net")
    low = plan.name(f"same_low{lane}")
    high = plan.name(f"same_high{lane}")
    not_empty = plan.name(f"{'empty' if flush_inverted else 'not_empty'}{lane}")
    flush_pop = plan.name(f"flush_pop{lane}")
    plan.add(f"add_cell {low} sky130_fd_sc_hd__nor3_1 "
             f"{{A {differ[0]} B {differ[1]} C {differ[2]} Y {low}_net}} {anchors}")
    plan.add(f"add_cell {high} sky130_fd_sc_hd__nor2_1 {{A {differ[3]} B {differ[4]} Y {high}_net}} {anchors}")
    if flush_inverted:
        plan.add(f"add_cell {not_empty} sky130_fd_sc_hd__and2_1 {{A {low}_net B {high}_net X {not_empty}_net}} {anchors}")
        plan.add(f"add_cell {flush_pop} sky130_fd_sc_hd__nor3_1 "
                 f"{{A {tcl(stop)} B {tcl(flush_input)} C {not_empty}_net Y {flush_pop}_net}} {anchors}")
    else:
        plan.add(f"add_cell {not_empty} sky130_fd_sc_hd__nand2_1 {{A {low}_net B {high}_net Y {not_empty}_net}} {anchors}")
        plan.add(f"add_cell {flush_pop} sky130_fd_sc_hd__and3b_1 "
                 f"{{A_N {tcl(stop)} B {tcl(flush_input)} C {not_empty}_net X {flush_pop}_net}} {anchors}")

    # Pop: rd_take or the flush pop, in both polarities
    pop_n = plan.name(f"pop_n{lane}")
    pop = plan.name(f"pop{lane}")
    true_take = [net for net, polarity in take.items() if polarity == 0]
    if not true_take:
        fail(f"lane {lane}: no net carries rd_take itself")
    plan.add(f"add_cell {pop_n} sky130_fd_sc_hd__nor2_2 "
             f"{{A {tcl(true_take[0])} B {flush_pop}_net Y {pop_n}_net}} {anchors}")
    plan.add(f"add_cell {pop} sky130_fd_sc_hd__clkinv_2 {{A {pop_n}_net Y {pop}_net}} {anchors}")
    for name, pin, polarity in moves:
        plan.add(f"move_pin {tcl(name)} {pin} {tcl((pop_n if polarity else pop) + '_net')}")
    print(f"rtl_change: lane {lane}: restart from {flush_input}{', inverted' if flush_inverted else ''}")
    print(f"rtl_change: lane {lane}: rd_take is {'the inverse of ' if inverted else ''}{take_root}, {len(moves)} pointer inputs move to the new pop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    netlist = Netlist(args.netlist)
    netlist.functions = read_functions(args.liberty)
    print(f"rtl_change: {len(netlist.cells)} cells in {args.netlist}")
    plan = Plan()
    read_without_advance(netlist, plan)
    valid_on_free_clock(netlist, plan)
    gate_proportional_steps(netlist, plan)
    for lane in range(4):
        pop_in_flush(netlist, plan, lane)

    with open(args.out, "w") as stream:
        stream.write("# Edits of the RTL change, written by scripts/rtl_change.py\n")
        stream.write("\n".join(plan.lines) + "\n")
    print(f"rtl_change: {len(plan.lines)} edits written to {args.out}")


if __name__ == "__main__":
    main()
