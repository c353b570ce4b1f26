#!/usr/bin/env python3
"""Gray pointer bus report"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "sky130hd" / "lef"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
BUSES = [(f"lane{lane}", bus) for lane in range(4) for bus in ("write", "read")]
MAX_DELAY = 4.0
MAX_SPREAD = 1.0
NUMBER = r"(-?[0-9]+\.[0-9]+)"
BIT_LINE = re.compile(rf"gray: bit (lane[0-3]) (write|read) ([0-4]) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")


class Bit:
    def __init__(self, source, sink, launch, capture, rise, fall):
        self.source = source
        self.sink = sink
        self.launch = launch
        self.capture = capture
        self.rise = rise
        self.fall = fall

    def arrival(self, path):
        return self.launch + path - self.capture


def fail(message):
    print(f"FAIL gray report: {message}", flush=True)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=str(ROOT / "build" / "flow" / "place.odb"),
                        help="placed or routed database (.odb), or a DEF read with --lef")
    parser.add_argument("--lef", action="append", help="LEF files for a DEF (default: the kit's and the SRAMs')")
    parser.add_argument("--spef", default="", help="extracted parasitics; without it wires are estimated from placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"), help="functional constraints")
    parser.add_argument("--liberty", default=str(PDK / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--sram-liberty", action="append",
                        help="SRAM timing views (default: the kit's typical views)")
    parser.add_argument("--rc-setup", default=str(ROOT / "flow" / "parasitics.tcl"),
                        help="layer resistance and capacitance for estimated wires")
    parser.add_argument("--clocks", choices=["ideal", "propagated"],
                        help="clock timing (default: propagated with a SPEF, ideal without)")
    parser.add_argument("--max-delay", type=float, default=MAX_DELAY, help="tighter limit on a bus's latest arrival, ns")
    parser.add_argument("--max-spread", type=float, default=MAX_SPREAD, help="tighter limit on a bus's spread, ns")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "gray"), help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds allowed for OpenROAD")
    return parser.parse_args()


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sram_libs = args.sram_liberty or [str(PDK / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib") for name in SRAMS]
    lefs = args.lef or [str(PLATFORM / "sky130_fd_sc_hd.tlef"), str(PLATFORM / "sky130_fd_sc_hd_merged.lef")] + \
        [str(PDK / "sky130_sram_macros" / "lef" / f"{name}.lef") for name in SRAMS]
    clocks = args.clocks or ("propagated" if args.spef else "ideal")
    if args.max_delay > MAX_DELAY or args.max_spread > MAX_SPREAD:
        fail(f"the limits can only be tightened from the specification's {MAX_DELAY} ns delay and {MAX_SPREAD} ns spread")

    # Check the inputs
    inputs = [args.db, args.sdc, args.liberty] + sram_libs + ([args.spef] if args.spef else [args.rc_setup])
    if not args.db.endswith(".odb"):
        inputs += lefs
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"missing input files: {', '.join(missing)}")

    # Run OpenROAD
    parasitics = args.spef or "estimated from placement"
    print(f"gray report: {args.db}, parasitics {parasitics}, clocks {clocks}", flush=True)
    environment = dict(os.environ, GRAY_DB=args.db, GRAY_LEFS=" ".join(lefs), GRAY_SPEF=args.spef,
                       GRAY_SDC=args.sdc, GRAY_LIBERTY=args.liberty, GRAY_SRAM_LIBERTY=" ".join(sram_libs),
                       GRAY_RC_SETUP=args.rc_setup, GRAY_CLOCKS=clocks, GRAY_THREADS=str(args.threads),
                       DONT_USE_CELLS=os.environ.get("DONT_USE_CELLS", ""))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "gray_report.tcl")]
    started = time.time()
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"OpenROAD ran past {args.timeout:.0f} s")
    log = out / "openroad.log"
    log.write_text(result.stdout + result.stderr)
    print(f"gray report: OpenROAD finished in {time.time() - started:.0f} s, log in {log}", flush=True)

    # Read the bit lines
    bits = {}
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("[ERROR"):
            fail(f"OpenROAD: {line}")
        if not line.startswith("gray:"):
            continue
        if line.startswith("gray: error"):
            fail(line[len("gray: error "):])
        if line.startswith("gray: note"):
            print(f"gray report: {line[len('gray: note '):]}", flush=True)
            continue
        if line == "gray: done":
            done = True
            continue
        match = BIT_LINE.match(line)
        if not match:
            fail(f"cannot read the line '{line}'")
        lane, bus, bit, source, sink, *figures = match.groups()
        if (lane, bus, int(bit)) in bits:
            fail(f"{lane} {bus} bit {bit} was reported twice")
        bits[(lane, bus, int(bit))] = Bit(source, sink, *map(float, figures))
    if result.returncode != 0 or not done:
        fail(f"OpenROAD stopped with status {result.returncode} before the end of the script, see {log}")
    absent = [f"{lane} {bus} bit {bit}" for lane, bus in BUSES for bit in range(5) if (lane, bus, bit) not in bits]
    if absent:
        fail(f"no figure for {', '.join(absent)}")

    # Write the bit table
    detail = out / "gray_bits.txt"
    with open(detail, "w") as handle:
        handle.write(f"Gray pointer bits, ss_100C_1v60, 5% late derate, parasitics {parasitics}, clocks {clocks}\n")
        handle.write(f"Design {args.db}\n")
        handle.write("Arrival = launch clock + data path - capture clock, late rising clock edges, each edge of D\n\n")
        handle.write(f"{'bus':<12} {'bit':>3} {'launch':>7} {'capture':>7} {'path r':>7} {'path f':>7} "
                     f"{'arrive r':>8} {'arrive f':>8}  launch and capture pins\n")
        for (lane, bus, bit), figures in sorted(bits.items()):
            handle.write(f"{lane + ' ' + bus:<12} {bit:>3} {figures.launch:>7.3f} {figures.capture:>7.3f} "
                         f"{figures.rise:>7.3f} {figures.fall:>7.3f} {figures.arrival(figures.rise):>8.3f} "
                         f"{figures.arrival(figures.fall):>8.3f}  {figures.source} -> {figures.sink}\n")

    # Judge each bus
    print(f"\n{'bus':<12} {'from':<9} {'to':<9} {'delay':>6} {'launch':>7} {'capture':>7} {'path':>6} "
          f"{'earliest':>8} {'latest':>7} {'spread':>7}  result", flush=True)
    misses = 0
    for lane, bus in BUSES:
        figures = [bits[(lane, bus, bit)] for bit in range(5)]
        paths = [delay for bit in figures for delay in (bit.rise, bit.fall)]
        arrivals = [bit.arrival(delay) for bit in figures for delay in (bit.rise, bit.fall)]
        launches = [bit.launch for bit in figures]
        captures = [bit.capture for bit in figures]
        delay = max(paths)
        spread = max(arrivals) - min(arrivals)
        problems = []
        if delay > args.max_delay:
            problems.append(f"delay over {args.max_delay:.2f}")
        if spread > args.max_spread:
            problems.append(f"spread over {args.max_spread:.2f}")
        misses += bool(problems)
        lane_clock = f"rxl_clk{lane[-1]}"
        source, sink = (lane_clock, "clk_core") if bus == "write" else ("clk_core", lane_clock)
        print(f"{lane + ' ' + bus:<12} {source:<9} {sink:<9} {delay:>6.3f} {max(launches) - min(launches):>7.3f} "
              f"{max(captures) - min(captures):>7.3f} {max(paths) - min(paths):>6.3f} {min(arrivals):>8.3f} "
              f"{max(arrivals):>7.3f} {spread:>7.3f}  {', '.join(problems) or 'ok'}", flush=True)
    print(f"\nDelay is the longest data path from the launching clock pin. Launch, capture and path give the range of\n"
          f"each term over the bus's bits, and the spread is that of launch + path - capture over both edges of D.\n"
          f"Limits: delay {args.max_delay:.2f} ns, spread {args.max_spread:.2f} ns. Bits in {detail}", flush=True)
    if clocks == "ideal":
        print("gray report: ideal clocks leave out the clock tree arrivals at launch and capture", flush=True)
    if misses:
        print(f"FAIL gray report: {misses} of {len(BUSES)} buses miss a limit", flush=True)
        sys.exit(1)
    print(f"PASS gray report: all {len(BUSES)} buses within {args.max_delay:.2f} ns and a spread of "
          f"{args.max_spread:.2f} ns, clocks {clocks}", flush=True)


if __name__ == "__main__":
    main()
