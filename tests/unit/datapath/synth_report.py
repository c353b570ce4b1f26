#!/usr/bin/env python3
"""Synthesize cpr_datapath alone and report its size and the worst path of each stage.

For each CANCEL_TAPS setting, runs tests/unit/datapath/synth.tcl in Yosys
(the block flow's mapping at the slow corner, without scan or placement)
and tests/unit/datapath/timing.tcl in OpenSTA, in build/datapath/synth/.
Any missing report line, a tool error or a stage without registers fails
the run. The figures are early estimates: no wires, no buffering of large
fanouts, plain flip-flops in place of scan flip-flops.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "datapath" / "synth"
STAGES = ["6 NCO", "7 lookup", "8 partial products", "9 final adds", "1 tentative and taps", "2 final slice",
          "3 detector", "4 loop errors", "5 loop filters", "LMS 3 error", "LMS 5 gradient", "LMS 6 taps"]


def synthesize(taps, delay_ps):
    started = time.time()
    folder = BUILD / f"taps{taps}"
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("netlist.v", "stat.rpt", "timing.rpt"):
        (folder / name).unlink(missing_ok=True)
    env = dict(os.environ, SYNTH_DIR=str(folder), CANCEL_TAPS=str(taps), ABC_DELAY_PS=str(delay_ps))
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", str(HERE / "synth.tcl")],
                            cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not (folder / "netlist.v").exists():
        raise RuntimeError(f"CANCEL_TAPS={taps}: Yosys failed, see {folder / 'yosys.log'}")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "timing.tcl")], cwd=ROOT, env=env,
                            capture_output=True, text=True)
    (folder / "timing.rpt").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"CANCEL_TAPS={taps}: OpenSTA failed, see {folder / 'timing.rpt'}")
    return taps, parse(folder), time.time() - started


def parse(folder):
    stat = (folder / "stat.rpt").read_text()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", stat, re.M)
    area = re.search(r"Chip area for module .*: ([\d.]+)", stat)
    flops = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+\S+\s+(sky130_fd_sc_hd__df\w+)", stat, re.M))
    gates = len(re.findall(r"sky130_fd_sc_hd__sdlclkp", (folder / "netlist.v").read_text()))
    if not cells or not area or not flops:
        raise RuntimeError(f"{folder / 'stat.rpt'}: no cell count, area or flip-flop count")
    timing = (folder / "timing.rpt").read_text()
    stages = {}
    for line in timing.splitlines():
        match = re.match(r"TIMING (.+?)\s+(registers|inputs)\s+slack\s+(-?[\d.]+) ns\s+registers\s+(\d+)\s+from (\S+) to (\S+)",
                         line)
        if match:
            stages[(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)),
                                                         match.group(5), match.group(6))
    missing = [stage for stage in STAGES if (stage, "registers") not in stages]
    if missing:
        raise RuntimeError(f"{folder / 'timing.rpt'}: no path for {', '.join(missing)}")
    worst = re.search(r"^wns (?:max )?(-?[\d.]+)", timing, re.M)
    return {"cells": int(cells.group(1)), "area": float(area.group(1)), "flops": flops, "clock_gates": gates,
            "stages": stages, "wns": float(worst.group(1)) if worst else None}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--delay-ps", type=int, default=8900, help="ABC delay target")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    print(f"synth: CANCEL_TAPS {args.taps}, ABC target {args.delay_ps} ps", flush=True)
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(synthesize, taps, args.delay_ps) for taps in args.taps]
        for future in concurrent.futures.as_completed(futures):
            taps, figures, seconds = future.result()
            results[taps] = figures
            print(f"synth: CANCEL_TAPS={taps} done in {seconds:.0f} s: {figures['cells']} cells, "
                  f"{figures['area']:.0f} um2, {figures['flops']} flip-flops, {figures['clock_gates']} clock gates",
                  flush=True)

    for taps in sorted(results):
        figures = results[taps]
        print(f"\nCANCEL_TAPS={taps}: {figures['cells']} cells, {figures['area']:.0f} um2, "
              f"{figures['flops']} flip-flops, {figures['clock_gates']} clock gates, WNS {figures['wns']} ns")
        for stage in STAGES:
            for kind in ("registers", "inputs"):
                if (stage, kind) in figures["stages"]:
                    slack, count, start, end = figures["stages"][(stage, kind)]
                    print(f"  {stage:22s} from {kind:9s} slack {slack:7.3f} ns  {count:5d} registers  {start} -> {end}")
    if any(figures["wns"] is None for figures in results.values()):
        raise SystemExit("no WNS line in a timing report")


if __name__ == "__main__":
    main()
