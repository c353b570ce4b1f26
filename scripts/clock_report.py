#!/usr/bin/env python3
"""Clock insertion and skew report"""

import argparse
import concurrent.futures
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
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Limits of the specification, ns: (insertion, skew)
LIMITS = {
    "clk_core": (3.5, 0.6),
    "rxl_clk0": (3.0, 0.5),
    "rxl_clk1": (3.0, 0.5),
    "rxl_clk2": (3.0, 0.5),
    "rxl_clk3": (3.0, 0.5),
    "clk_tx": (3.0, None),
}

NUMBER = r"(-?[0-9.]+)"
LINES = {
    "sinks": re.compile(r"clock: sinks (\S+) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$"),
    "latency": re.compile(rf"clock: latency (\S+) {NUMBER} {NUMBER} (\S+) (\S+)$"),
    "widest": re.compile(r"clock: widest (\S+) ([0-9]+) (\S+)$"),
}


class ReportError(Exception):
    pass


def fail(message):
    print(f"FAIL clock report: {message}", flush=True)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=str(ROOT / "build" / "flow" / "place.odb"),
                        help="database with the clock tree (.odb), or a DEF read with --lef")
    parser.add_argument("--lef", action="append", help="LEF files for a DEF (default: the kit's and the SRAMs')")
    parser.add_argument("--spef", action="append", default=[],
                        help="extracted parasitics, FILE for every corner or CORNER=FILE; "
                             "without it wires are estimated from placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"), help="functional constraints")
    parser.add_argument("--sram-liberty", action="append",
                        help="SRAM timing views (default: the kit's typical views)")
    parser.add_argument("--rc-setup", default=str(ROOT / "flow" / "parasitics.tcl"),
                        help="layer resistance and capacitance for estimated wires")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corners to report (default: all three)")
    parser.add_argument("--max-insertion", action="append", default=[], metavar="CLOCK=NS",
                        help="tighter insertion limit for one clock")
    parser.add_argument("--max-skew", action="append", default=[], metavar="CLOCK=NS",
                        help="tighter skew limit for one clock")
    parser.add_argument("--tree-fanout", type=int, default=64,
                        help="a clock net that drives more clock pins than this means the tree is not built")
    parser.add_argument("--accept-ideal", action="store_true",
                        help="report a clock without a tree instead of failing on it, for development")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock"), help="work folder")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the corners")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed for each OpenROAD run")
    return parser.parse_args()


def tightened_limits(args):
    """The specification's limits, with the tighter ones from the command line."""
    limits = {clock: list(values) for clock, values in LIMITS.items()}
    for option, index in ((args.max_insertion, 0), (args.max_skew, 1)):
        for text in option:
            clock, _, value = text.partition("=")
            if clock not in limits:
                fail(f"unknown clock {clock} in {text}")
            try:
                value = float(value)
            except ValueError:
                fail(f"cannot read the limit {text}")
            if limits[clock][index] is not None and value > limits[clock][index]:
                fail(f"{text} would relax the specification's limit of {limits[clock][index]} ns")
            limits[clock][index] = value
    return limits


def spef_by_corner(args, corners):
    files = {}
    for text in args.spef:
        corner, separator, path = text.partition("=")
        if separator:
            if corner not in CORNERS:
                fail(f"unknown corner {corner} in --spef {text}")
            files[corner] = path
        else:
            files.update({name: text for name in corners})
    if files and set(corners) - set(files):
        fail(f"no SPEF for {', '.join(sorted(set(corners) - set(files)))}")
    return files


def run_corner(corner, args, spef, lefs, sram_libs, threads, out):
    """One OpenROAD run at one corner; returns the figures of every clock."""
    liberty = PDK / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"
    if not liberty.is_file():
        raise ReportError(f"missing Liberty file {liberty}")
    environment = dict(os.environ, CLOCK_DB=args.db, CLOCK_LEFS=" ".join(lefs), CLOCK_SPEF=spef,
                       CLOCK_SDC=args.sdc, CLOCK_LIBERTY=str(liberty), CLOCK_SRAM_LIBERTY=" ".join(sram_libs),
                       CLOCK_RC_SETUP=args.rc_setup, CLOCK_THREADS=str(threads), CLOCK_NAMES=" ".join(LIMITS),
                       CLOCK_SINKS=str(out / f"sinks_{corner}.txt"),
                       DONT_USE_CELLS=os.environ.get("DONT_USE_CELLS", ""))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "clock_report.tcl")]
    started = time.time()
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        raise ReportError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise ReportError(f"{corner}: OpenROAD ran past {args.timeout:.0f} s")
    log = out / f"openroad_{corner}.log"
    log.write_text(result.stdout + result.stderr)

    figures = {}
    notes = []
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("[ERROR"):
            raise ReportError(f"{corner}: OpenROAD: {line}")
        if not line.startswith("clock:"):
            continue
        if line.startswith("clock: error"):
            raise ReportError(f"{corner}: {line[len('clock: error '):]}")
        if line.startswith("clock: note"):
            notes.append(line[len("clock: note "):])
            continue
        if line == "clock: done":
            done = True
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                figures.setdefault(match.group(1), {})[kind] = match.groups()[1:]
                break
        else:
            raise ReportError(f"{corner}: cannot read the line '{line}'")
    if result.returncode != 0 or not done:
        raise ReportError(f"{corner}: OpenROAD stopped with status {result.returncode} before the end, see {log}")
    for clock in LIMITS:
        if set(figures.get(clock, {})) != set(LINES):
            raise ReportError(f"{corner}: incomplete figures for {clock}, see {log}")
    print(f"clock report: {corner} done in {time.time() - started:.0f} s ({'; '.join(notes)})", flush=True)
    return figures


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    limits = tightened_limits(args)
    corners = args.corner or CORNERS
    spefs = spef_by_corner(args, corners)
    sram_libs = args.sram_liberty or [str(PDK / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib") for name in SRAMS]
    lefs = args.lef or [str(PLATFORM / "sky130_fd_sc_hd.tlef"), str(PLATFORM / "sky130_fd_sc_hd_merged.lef")] + \
        [str(PDK / "sky130_sram_macros" / "lef" / f"{name}.lef") for name in SRAMS]

    # Check the inputs
    inputs = [args.db, args.sdc] + sram_libs + (list(spefs.values()) if spefs else [args.rc_setup])
    if not args.db.endswith(".odb"):
        inputs += lefs
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"missing input files: {', '.join(missing)}")

    # Time every corner in its own OpenROAD run
    parasitics = "from SPEF" if spefs else "estimated from placement"
    print(f"clock report: {args.db}, parasitics {parasitics}, corners {', '.join(corners)}", flush=True)
    threads = max(1, args.threads // len(corners))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(corners), args.threads)) as pool:
        futures = {corner: pool.submit(run_corner, corner, args, spefs.get(corner, ""), lefs, sram_libs, threads, out)
                   for corner in corners}
        for corner, future in futures.items():
            try:
                results[corner] = future.result()
            except ReportError as error:
                fail(str(error))

    # Find clocks without a tree
    untreed = {}
    for clock in LIMITS:
        loads, net = results[corners[0]][clock]["widest"]
        if int(loads) > args.tree_fanout:
            untreed[clock] = (int(loads), net)
    for clock, (loads, net) in untreed.items():
        print(f"clock report: {clock} has no clock tree, so it is still an ideal clock: net {net} drives {loads} "
              f"clock pins (more than {args.tree_fanout}), and its figures are through that unbuffered net", flush=True)

    # Judge each clock at each corner
    lines = [f"{'clock':<9} {'corner':<13} {'sinks':>6} {'gates':>5} {'macros':>6} {'ins min':>8} {'ins max':>8} "
             f"{'skew':>7}  {'limits':<15} result"]
    misses = 0
    for clock, (max_insertion, max_skew) in limits.items():
        for corner in corners:
            sinks, _, gates, macros = results[corner][clock]["sinks"]
            low, high = results[corner][clock]["latency"][:2]
            low, high = float(low), float(high)
            skew = high - low
            problems = []
            if clock in untreed:
                problems.append("no tree")
            if high > max_insertion:
                problems.append("insertion")
            if max_skew is not None and skew > max_skew:
                problems.append("skew")
            if clock in untreed and args.accept_ideal:
                problems.remove("no tree")
            misses += bool(problems)
            limit_text = f"{max_insertion:.2f}" + (f" / {max_skew:.2f}" if max_skew is not None else "")
            lines.append(f"{clock:<9} {corner:<13} {sinks:>6} {gates:>5} {macros:>6} {low:>8.3f} {high:>8.3f} "
                         f"{skew:>7.3f}  {limit_text:<15} {', '.join(problems) or 'ok'}")
    table = "\n".join(lines)
    print("\n" + table + "\n", flush=True)

    # Write the table with the earliest and latest sink of each clock
    extremes = [f"{clock:<9} {corner:<13} earliest {results[corner][clock]['latency'][2]}, "
                f"latest {results[corner][clock]['latency'][3]}" for clock in limits for corner in corners]
    (out / "clock_report.txt").write_text(
        f"Clock insertion and skew, late arrivals with the constraints' derates, parasitics {parasitics}\n"
        f"Design {args.db}\n\n{table}\n\n" + "\n".join(extremes) + f"\n\nEvery sink in {out}/sinks_CORNER.txt\n")

    if misses:
        print(f"FAIL clock report: {misses} of {len(limits) * len(corners)} clock and corner pairs miss", flush=True)
        sys.exit(1)
    if untreed:
        print(f"DEVELOPMENT clock report: every figure within its limit, but {', '.join(untreed)} have no clock tree, "
              f"so this is not a pass", flush=True)
        return
    print(f"PASS clock report: every clock within its insertion and skew limits at {', '.join(corners)}", flush=True)


if __name__ == "__main__":
    main()
