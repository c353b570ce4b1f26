#!/usr/bin/env python3
"""Lane FIFO and deskew RTL against the cycle model."""

import argparse
import concurrent.futures
import os
import pathlib
import random
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.front import Deskew, LaneFifo, ResetSync  # noqa: E402
from model.sram import Sram512x32  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "front"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [
    HERE / "tb_front.sv",
    ROOT / "rtl/sync_cell.sv",
    ROOT / "rtl/reset_sync.sv",
    ROOT / "rtl/late_mux.sv",
    ROOT / "rtl/lane_fifo.sv",
    ROOT / "rtl/deskew_lane.sv",
    ROOT / "rtl/deskew_ctrl.sv",
    ROOT / "rtl/sram_512x32.sv",
    SRAM_MODEL,
    CELLS / "primitives.v",
    CELLS / "sky130_fd_sc_hd.v",
]

# Count time in tenths of a picosecond. Every period is a whole number of
# picoseconds, the core edges fall on whole picoseconds, lane k's edges
# k + 1 tenths past them and reset events 0.7 ps past them, so no two events
# meet and both simulators order them alike.
TICKS_PER_PS = 10
CORE_PERIOD = 11111 * TICKS_PER_PS
SYMBOL_MASK = (1 << 22) - 1
CORE = 4
SYMBOL_PERIOD = 12500 * TICKS_PER_PS
SYMBOL_START = 100 * SYMBOL_PERIOD


class Case:
    def __init__(self, name, skews, frame=1024, cycles=60000, lane_periods=(9998, 10000, 9998, 10000),
                 stalls="short", realigns=(), resets=(), slips=(), seed=1, expect_lock=True):
        self.name = name
        self.skews = skews
        self.frame = frame
        self.cycles = cycles
        self.lane_periods = lane_periods
        self.stalls = stalls
        self.realigns = realigns
        self.resets = resets
        self.seed = seed
        self.expect_lock = expect_lock
        self.slips = slips


# resets: (domain, start in ns, length in ns), domain 0 to 3 for the lanes
# and 4 for the core; slips: (lane, symbol offset) of a symbol the lane loses
CASES = [
    Case("skew0_free", [0, 0, 0, 0], stalls="none", seed=11),
    Case("skew0_stalls", [0, 0, 0, 0], stalls="short", seed=12),
    Case("skew250", [0, 250, 120, 37], stalls="short", seed=13),
    Case("skew500", [500, 0, 250, 499], stalls="short", realigns=(30000,), seed=14),
    Case("skew500_ppm", [0, 500, 500, 3], lane_periods=(9999, 10001, 10001, 9999), stalls="short", seed=15),
    Case("skew510", [0, 510, 3, 200], stalls="short", seed=16, expect_lock=None),
    Case("frame900", [0, 300, 450, 100], frame=900, stalls="short", seed=17, expect_lock=None),
    Case("frame900_skew0", [0, 2, 1, 0], frame=900, stalls="short", seed=18),
    Case("stall_overrun", [500, 0, 250, 480], stalls="long", cycles=80000, seed=19),
    Case("lane_slip", [0, 250, 120, 37], stalls="short", cycles=80000, seed=23, slips=((2, 30000), (0, 52000))),
    Case("lane_reset", [0, 250, 120, 37], stalls="short", cycles=80000, seed=20,
         resets=((1, 150000.3, 157.0), (3, 380000.7, 421.9), (0, 600000.9, 95.1))),
    Case("core_reset", [300, 0, 17, 77], stalls="short", cycles=80000, seed=21,
         resets=((CORE, 200000.1, 170.3), (CORE, 500000.5, 93.7))),
    Case("both_resets", [10, 400, 0, 230], lane_periods=(10000, 9998, 10001, 9999), stalls="short",
         cycles=80000, seed=22, resets=((2, 250000.2, 133.3), (CORE, 250060.4, 301.1), (0, 520000.6, 2000.3))),
]


def stall_pattern(case, rng):
    """advance for each core cycle: 1 moves, 0 stalls."""
    total = case.cycles + 4
    advance = [1] * total
    if case.stalls == "none":
        return advance
    cycle = 200
    while cycle < total:
        if rng.random() < 0.02:
            length = rng.choice((1, 1, 2, 3))
            for index in range(cycle, min(cycle + length, total)):
                advance[index] = 0
            cycle += length + 1
        else:
            cycle += 1
    if case.stalls == "long":
        for start in range(12000, total, 9000):
            length = rng.choice((20, 26, 28, 40, 90))
            for index in range(start, min(start + length, total)):
                advance[index] = 0
    return advance


def lane_words(case, lane, phase, period, edges, rng):
    """(valid, marker, data) for each lane edge.

    All lanes carry one symbol stream at 80 MBd, lane k late by its skew.
    A lane sends the oldest symbol that is due at each edge, and now and
    then holds it back for an edge, so the idle words fall at random.
    """
    words = []
    first = 20 * case.frame - 300
    symbol = first
    lost = {first + offset for slip_lane, offset in case.slips if slip_lane == lane}
    for index in range(edges):
        when = phase + index * period
        due = first + (when - SYMBOL_START) // SYMBOL_PERIOD - case.skews[lane]
        waiting = due - symbol + 1
        if waiting > 0 and symbol in lost:
            symbol += 1
            waiting -= 1
        if waiting > 0 and not (waiting < 3 and rng.random() < 0.15):
            marker = int(symbol % case.frame == 0)
            data = (lane << 22) | (symbol & SYMBOL_MASK)
            words.append((1, marker, data))
            symbol += 1
        else:
            words.append((0, rng.randrange(2), rng.randrange(1 << 24)))
    return words


def generate(case):
    rng = random.Random(case.seed)
    lane_periods = [period * TICKS_PER_PS for period in case.lane_periods]
    core_phase = (1000 + rng.randrange(3000)) * TICKS_PER_PS
    lane_phases = [(1000 + rng.randrange(9000)) * TICKS_PER_PS + lane + 1 for lane in range(4)]
    end = core_phase + (case.cycles + 2) * CORE_PERIOD
    lane_edges = [(end - lane_phases[lane]) // lane_periods[lane] + 4 for lane in range(4)]

    # every domain starts in reset and leaves it at its own time
    resets = []
    for domain in range(5):
        resets.append(((100 + domain) * TICKS_PER_PS + 7, domain, 0))
        release = 180000 + 10007 * domain + rng.randrange(5000)
        resets.append((release * TICKS_PER_PS + 7, domain, 1))
    for domain, start_ns, length_ns in case.resets:
        start = int(start_ns * 1000)
        resets.append((start * TICKS_PER_PS + 7, domain, 0))
        resets.append(((start + int(length_ns * 1000)) * TICKS_PER_PS + 7, domain, 1))
    resets.sort()

    # no two events at one picosecond
    times = {}
    for index in range(case.cycles + 2):
        times[core_phase + index * CORE_PERIOD] = "core"
    for lane in range(4):
        for index in range(lane_edges[lane]):
            when = lane_phases[lane] + index * lane_periods[lane]
            if when in times:
                raise SystemExit(f"{case.name}: lane {lane} edge meets a {times[when]} edge at tick {when}")
            times[when] = f"lane {lane}"
    for when, domain, _ in resets:
        if when in times:
            raise SystemExit(f"{case.name}: reset event meets a {times[when]} edge at tick {when}")
        times[when] = "reset"

    advance = stall_pattern(case, rng)
    realign = [0] * len(advance)
    for cycle in case.realigns:
        realign[cycle] = 1
    lanes = [lane_words(case, lane, lane_phases[lane], lane_periods[lane], lane_edges[lane], rng) for lane in range(4)]
    return {
        "core_phase": core_phase,
        "lane_phases": lane_phases,
        "lane_periods": lane_periods,
        "resets": resets,
        "advance": advance,
        "realign": realign,
        "lanes": lanes,
    }


def write_stimulus(case, stimulus, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for lane in range(4):
        with open(folder / f"lane{lane}.hex", "w") as handle:
            for valid, marker, data in stimulus["lanes"][lane]:
                handle.write(f"{(valid << 25) | (marker << 24) | data:07x}\n")
    with open(folder / "core.hex", "w") as handle:
        for advance, realign in zip(stimulus["advance"], stimulus["realign"]):
            handle.write(f"{(realign << 1) | advance:x}\n")
    with open(folder / "resets.txt", "w") as handle:
        for when, domain, level in stimulus["resets"]:
            handle.write(f"{when} {domain} {level}\n")


def bits(values):
    return "".join(str(value) for value in reversed(values))


def run_model(case, stimulus):
    """Trace lines of the model, in the harness's format, and its events."""
    fifos = [LaneFifo() for _ in range(4)]
    deskew = Deskew()
    rams = [Sram512x32(f"u_deskew_ram{lane}") for lane in range(4)]
    syncs = [ResetSync() for _ in range(5)]
    rst_in_n = [1] * 5

    core_phase = stimulus["core_phase"]
    lane_phases = stimulus["lane_phases"]
    lane_periods = stimulus["lane_periods"]
    resets = stimulus["resets"]
    advance = stimulus["advance"]
    realign = stimulus["realign"]
    lanes = stimulus["lanes"]

    lines = []
    reads = []
    lane_next = [0] * 4
    reset_next = 0
    core_index = 0
    while core_index < case.cycles:
        core_time = core_phase + core_index * CORE_PERIOD
        lane_times = [lane_phases[lane] + lane_next[lane] * lane_periods[lane] for lane in range(4)]
        reset_time = resets[reset_next][0] if reset_next < len(resets) else None
        when = min([core_time] + lane_times + ([reset_time] if reset_time is not None else []))

        # asynchronous reset events
        if when == reset_time:
            _, domain, level = resets[reset_next]
            reset_next += 1
            rst_in_n[domain] = level
            if not level:
                syncs[domain].reset()
                if domain == CORE:
                    for fifo in fifos:
                        fifo.reset_rd()
                    deskew.reset()
                    for ram in rams:
                        ram.reset()
                else:
                    fifos[domain].reset_wr()
            continue

        # lane edges
        if when in lane_times:
            lane = lane_times.index(when)
            valid, marker, data = lanes[lane][lane_next[lane]]
            fifos[lane].clock_wr(data, valid, marker, wr_rst_n=syncs[lane].rst_out_n())
            syncs[lane].clock(rst_in_n[lane])
            lane_next[lane] += 1
            continue

        # core edge: combinational outputs, trace, then every register
        core_rst_n = syncs[CORE].rst_out_n()
        inputs = {
            "fifo_not_empty": [fifo.not_empty for fifo in fifos],
            "fifo_word": [fifo.rd_word for fifo in fifos],
            "fifo_word_valid": [fifo.word_valid(deskew.restart) for fifo in fifos],
            "lane_active": [fifo.lane_active for fifo in fifos],
            "fifo_overrun": [fifo.overrun for fifo in fifos],
            "ram_rd_word": [ram.rd_data & 0x1FFFFFF for ram in rams],
            "advance": advance[core_index],
            "advance_next": advance[core_index + 1],
            "realign": realign[core_index],
        }
        out = deskew.comb(**inputs)
        line = (f"{core_index} {out['sample_valid']} "
                + " ".join(f"{word:07x}" for word in inputs["ram_rd_word"])
                + f" {deskew.locked} {deskew.skew:03x} {deskew.restart} {deskew.align_error}"
                + f" {bits(inputs['fifo_overrun'])} {bits(inputs['lane_active'])}"
                + f" {bits(inputs['fifo_not_empty'])} {bits(out['fifo_rd_en'])} {bits(inputs['fifo_word_valid'])} "
                + " ".join(f"{word:07x}" for word in inputs["fifo_word"])
                + f" {bits(out['ram_wr_en'])} "
                + " ".join(f"{addr:03x}" for addr in out["ram_wr_addr"])
                + f" {out['ram_rd_addr'][0]:03x}")
        if core_index:
            lines.append(line)
        reads.append((out["sample_valid"], out["clear"], inputs["ram_rd_word"], deskew.skew, deskew.locked,
                      deskew.restart, deskew.align_error, inputs["fifo_overrun"]))

        for lane, fifo in enumerate(fifos):
            fifo.clock_rd(out["fifo_rd_en"][lane], flush=deskew.restart, rd_rst_n=core_rst_n)
        for lane, ram in enumerate(rams):
            ram.clock(out["ram_wr_en"][lane], out["ram_wr_addr"][lane], out["ram_wr_data"][lane],
                      out["ram_rd_en"], out["ram_rd_addr"][lane])
        deskew.clock(**inputs, rst_n=core_rst_n)
        syncs[CORE].clock(rst_in_n[CORE])
        core_index += 1
    return lines, reads


def check_model(case, reads):
    """The model's own results: alignment, lock and skew."""
    problems = []
    aligned = 0
    misaligned = 0
    locks = 0
    skews = set()
    restarts = sum(entry[5] for entry in reads)
    align_errors = sum(entry[6] for entry in reads)
    overruns = sum(sum(entry[7]) for entry in reads)
    for cycle in range(len(reads) - 2):
        sample_valid, clear = reads[cycle][0], reads[cycle][1]
        if cycle and reads[cycle][4] and not reads[cycle - 1][4]:
            locks += 1
            skews.add(reads[cycle][3])
        if not sample_valid or clear or reads[cycle + 1][1]:
            continue
        words = reads[cycle + 2][2]
        symbols = {word & SYMBOL_MASK for word in words}
        lanes_seen = [(word >> 22) & 3 for word in words]
        if lanes_seen != [0, 1, 2, 3]:
            problems.append(f"cycle {cycle + 2}: words from lanes {lanes_seen}")
        if len(symbols) == 1:
            aligned += 1
        else:
            misaligned += 1
    spread = max(case.skews) - min(case.skews)
    summary = (f"aligned {aligned}, misaligned {misaligned}, locks {locks}, skew {sorted(skews)}, "
               f"restarts {restarts}, align errors {align_errors}, overrun pulses {overruns}")
    if case.expect_lock:
        # a lost symbol shows only when the next marker reaches the read
        if misaligned > case.frame * len(case.slips):
            problems.append(f"{misaligned} lock-step reads of different symbols")
        if not aligned:
            problems.append("no aligned word")
        for skew in skews:
            if abs(skew - spread) > 3:
                problems.append(f"skew {skew} against a lane spread of {spread}")
        if case.stalls != "long" and overruns:
            problems.append("overrun without a long stall")
    restarts_needed = len(case.realigns) + len(case.slips) + sum(1 for reset in case.resets if reset[0] != CORE)
    if restarts < restarts_needed:
        problems.append(f"{restarts} restarts where {restarts_needed} were caused")
    if case.slips and align_errors < len(case.slips):
        problems.append(f"{align_errors} alignment errors for {len(case.slips)} lost symbols")
    if case.stalls == "long" and not overruns:
        problems.append("no overrun from the long stalls")
    return summary, problems


def build():
    binary = BUILD / "obj_dir" / "Vtb_front"
    newest = max(path.stat().st_mtime for path in SOURCES)
    if binary.exists() and binary.stat().st_mtime > newest:
        print("harness is up to date", flush=True)
        return binary
    print("building the harness with Verilator", flush=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/100fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--top-module", "tb_front",
               "--Mdir", str(BUILD / "obj_dir")] + [str(path) for path in SOURCES]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    (BUILD / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise SystemExit(f"Verilator failed, see {BUILD / 'verilator.log'}")
    return binary


def run_case(case, binary, mutate):
    started = time.time()
    folder = BUILD / "cases" / case.name
    stimulus = generate(case)
    write_stimulus(case, stimulus, folder)
    trace = folder / "rtl_trace.txt"
    if trace.exists():
        trace.unlink()
    command = [str(binary), f"+stimulus={folder}", f"+trace={trace}",
               f"+core_period={CORE_PERIOD}", f"+core_phase={stimulus['core_phase']}",
               f"+core_cycles={case.cycles}"]
    for lane in range(4):
        command.append(f"+lane{lane}_period={stimulus['lane_periods'][lane]}")
        command.append(f"+lane{lane}_phase={stimulus['lane_phases'][lane]}")
    sim = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    expected, reads = run_model(case, stimulus)
    if mutate:
        index = len(expected) // 2
        fields = expected[index].split()
        fields[1] = "1" if fields[1] == "0" else "0"
        expected[index] = " ".join(fields)
    (folder / "model_trace.txt").write_text("\n".join(expected) + "\n")
    log, _ = sim.communicate()
    (folder / "sim.log").write_text(log)

    problems = []
    if sim.returncode != 0:
        problems.append(f"simulation exited with {sim.returncode}")
    warnings = [line for line in log.splitlines() if "WARNING" in line or "Warning" in line]
    if warnings:
        problems.append(f"{len(warnings)} warnings in the simulation, the first: {warnings[0]}")
    actual = trace.read_text().splitlines() if trace.exists() else []
    if len(actual) != len(expected) or not actual:
        problems.append(f"RTL traced {len(actual)} cycles, the model {len(expected)}")
    names = ["cycle", "sample_valid", "lane_word0", "lane_word1", "lane_word2", "lane_word3", "locked",
             "skew", "restart", "align_error", "overrun", "lane_active", "fifo_not_empty", "fifo_rd_en",
             "fifo_word_valid", "fifo_word0", "fifo_word1", "fifo_word2", "fifo_word3", "ram_wr_en",
             "ram_wr_addr0", "ram_wr_addr1", "ram_wr_addr2", "ram_wr_addr3", "ram_rd_addr"]
    mismatches = 0
    for rtl_line, model_line in zip(actual, expected):
        if rtl_line == model_line:
            continue
        mismatches += 1
        if mismatches == 1:
            rtl_fields = rtl_line.split()
            model_fields = model_line.split()
            differ = [name for name, left, right in zip(names, rtl_fields, model_fields) if left != right]
            problems.append(f"first mismatch at cycle {rtl_fields[0]} in {', '.join(differ)}")
            problems.append(f"  rtl   {rtl_line}")
            problems.append(f"  model {model_line}")
    if mismatches:
        problems.append(f"{mismatches} cycles differ")
    summary, model_problems = check_model(case, reads)
    problems.extend(model_problems)
    return case.name, len(actual), summary, problems, time.time() - started


def run_xcheck():
    """Four-state run in Icarus: no control output unknown after reset."""
    folder = BUILD / "xcheck"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [HERE / "tb_xcheck.sv"] + [path for path in SOURCES[1:] if path != SRAM_MODEL]
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-o", str(folder / "xcheck.vvp")] + [str(path) for path in sources],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        return [f"Icarus failed: {(compiled.stdout + compiled.stderr).strip()}"]
    result = subprocess.run(["vvp", "-n", str(folder / "xcheck.vvp")], capture_output=True, text=True, cwd=folder)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    if result.returncode != 0 or len(verdicts) != 1:
        return [f"four-state run gave no verdict, see {folder / 'sim.log'}"]
    print(f"{verdicts[0].split()[0]} four-state reset check: {verdicts[0][5:]}", flush=True)
    return [] if verdicts[0].startswith("PASS") else [verdicts[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cycles", type=int, help="run every case for this many core cycles")
    parser.add_argument("--no-xcheck", action="store_true", help="leave out the four-state reset check")
    parser.add_argument("--mutate", action="store_true",
                        help="flip one sample_valid of the model's trace, so every case must fail")
    args = parser.parse_args()

    selected = [case for case in CASES if not args.cases or case.name in args.cases]
    unknown = set(args.cases) - {case.name for case in CASES}
    if unknown:
        raise SystemExit(f"unknown cases: {', '.join(sorted(unknown))}")
    if args.cycles:
        for case in selected:
            case.cycles = args.cycles
    binary = build()

    failed = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        futures = [pool.submit(run_case, case, binary, args.mutate) for case in selected]
        for future in concurrent.futures.as_completed(futures):
            name, cycles, summary, problems, seconds = future.result()
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} {name}: {cycles} cycles in {seconds:.0f} s; {summary}", flush=True)
            for problem in problems:
                print(f"    {problem}", flush=True)
            if problems:
                failed.append(name)

    total = len(selected)
    if not args.no_xcheck:
        total += 1
        if run_xcheck():
            failed.append("four-state reset check")

    if failed:
        print(f"{len(failed)} of {total} checks failed: {', '.join(sorted(failed))}")
        return 1
    print(f"all {total} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
