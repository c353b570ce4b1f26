#!/usr/bin/env python3
"""Carrier-phase datapath: RTL against model/datapath.py, cycle by cycle.

Builds tb_datapath.sv in Verilator with the kit's SRAM model and the kit's
clock gate cell, once for each CANCEL_TAPS setting that the chosen cases use.
Each case writes its stimulus and the model's trace to
build/datapath/cases/NAME/, runs the RTL on the same stimulus and compares
every output in every cycle: out_valid, out_word (when out_valid is high),
tracking, cm_freq, dm_freq, pilot_rd_en and pilot_rd_addr.

Random cases drive random lane words, markers, bubbles, stalls, restarts,
reacquire commands and configuration changes, and one of them moves
ACQ_LENGTH between zero and short lengths while markers pass. Channel cases
drive framed symbols through tests/unit/datapath/channel.py. The stall sweep
holds advance low for 1, 2 and 3 cycles at every phase of the pipeline. The
long preamble case writes ACQ_LENGTH from 256 to 16,500 while the loops track
and then sends a frame whose preamble has that length, so that the preamble
count in TRACK passes 16,384.

A four-state run in Icarus (tb_xcheck.sv, with the kit's cell models) then
checks that no control output is unknown after reset while symbols flow.
"""

import argparse
import concurrent.futures
import os
import pathlib
import random
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

from model.control import reset_values  # noqa: E402
from model.datapath import Datapath  # noqa: E402
from channel import Channel  # noqa: E402
from drive import Schedule, make_schedule, run  # noqa: E402

BUILD = ROOT / "build" / "datapath"
VERILATOR_THREADS = 4
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
RTL = ["cpr_pkg.sv", "clock_gate.sv", "late_mux.sv", "carry_save.sv", "prefix_adder.sv", "sram_256x32.sv",
       "qam_slicer.sv", "sincos_rom.sv", "derotator.sv", "tap_rotator.sv", "xtalk_canceller.sv", "phase_detector.sv",
       "loop_filter.sv", "stream_nco.sv", "pilot_reader.sv", "cpr_datapath.sv"]
RTL_FOLDER = ROOT / "rtl"


def sources():
    return ([HERE / "tb_datapath.sv"] + [RTL_FOLDER / name for name in RTL]
            + [SRAM_MODEL, CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"])

# configuration at reset, from the package
RESET = reset_values()
RESET_CONFIG = dict(qam_order=3, loop_cm=RESET["LOOP_CM_RESET"], loop_dm=RESET["LOOP_DM_RESET"], detect_sel=0x22,
                    lms_step=RESET["LMS_STEP_RESET"], lms_enable=1, cancel_enable=1,
                    acq_length=RESET["ACQ_LENGTH_RESET"])


def build(taps):
    """Verilate the testbench for one CANCEL_TAPS value."""
    folder = BUILD / f"obj_taps{taps}"
    binary = folder / "Vtb_datapath"
    listing = folder / "sources.txt"
    files = sources()
    names = "".join(f"{path}\n" for path in files)

    # rebuild when a source is newer or the RTL folder has changed
    newest = max(path.stat().st_mtime for path in files + [pathlib.Path(__file__)])
    if binary.exists() and binary.stat().st_mtime > newest and listing.exists() and listing.read_text() == names:
        return binary
    print(f"build: Verilator, CANCEL_TAPS={taps}, RTL from {RTL_FOLDER}", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", str(VERILATOR_THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
               f"-GCANCEL_TAPS={taps}", "--top-module", "tb_datapath", "--Mdir", str(folder)]
    command += [str(path) for path in files]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    (BUILD / f"verilator_taps{taps}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise SystemExit(f"Verilator failed, see {BUILD / f'verilator_taps{taps}.log'}")
    listing.write_text(names)
    return binary


def pack(advance, advance_next, sample_valid, restart, reacquire, config, lane_word):
    word = advance | (advance_next << 1) | (sample_valid << 2) | (restart << 3) | (reacquire << 4)
    word |= (config["lms_enable"] << 5) | (config["cancel_enable"] << 6) | (config["qam_order"] << 7)
    word |= (config["detect_sel"] << 9) | (config["lms_step"] << 15) | (config["loop_cm"] << 19)
    word |= (config["loop_dm"] << 35) | (config["acq_length"] << 51)
    for lane in range(4):
        word |= lane_word[lane] << (67 + 25 * lane)
    return word


def model_trace(case, taps, schedule, lanes, pilots, stimulus_lines):
    """Run the model and record its outputs in the testbench's trace format."""
    datapath = Datapath(cancel_taps=taps)
    trace = []
    config_at = schedule.config

    def sample(cycle, model, request):
        word = model.out_word if model.out_valid else None
        trace.append((model.out_valid, word, model.tracking, model.cm_freq, model.dm_freq,
                      request["pilot_rd_en"], request["pilot_rd_addr"]))

    # the driver hands each cycle's inputs to the model; record them as stimulus too
    original = datapath.clock

    def clock(**inputs):
        config = {key: inputs[key] for key in RESET_CONFIG}
        stimulus_lines.append(pack(inputs["advance"], inputs["advance_next"], inputs["sample_valid"],
                                   inputs["restart"], inputs["reacquire"], config, inputs["lane_word"]))
        original(**inputs)

    datapath.clock = clock
    pushed = run(datapath, schedule, lanes, pilots, on_cycle=sample)
    assert len(stimulus_lines) == len(config_at)
    return trace, pushed


def random_case(name, seed, taps, cycles, length_churn=0.0, marker_rate=0.01, reacquire_rate=0.001):
    rng = random.Random(seed)
    symbols = cycles
    config = dict(RESET_CONFIG)
    schedule = make_schedule(rng, cycles, symbols, stall_rate=0.05, bubble_rate=0.12, config=config)
    configs = []
    for cycle in range(cycles):
        if rng.random() < 0.002:
            config = dict(
                qam_order=rng.randrange(4),
                loop_cm=rng.randrange(1 << 16),
                loop_dm=rng.randrange(1 << 16),
                detect_sel=rng.randrange(1 << 6),
                lms_step=rng.randrange(16),
                lms_enable=int(rng.random() < 0.8),
                cancel_enable=int(rng.random() < 0.8),
                acq_length=rng.choice((0, 1, 2, 3, rng.randrange(64), rng.randrange(1 << 16))),
            )

        # ACQ_LENGTH moves between zero and short lengths as markers pass, so
        # that a write meets a marker symbol on its way into stage 2
        if length_churn and rng.random() < length_churn:
            config = dict(config, acq_length=rng.choice((0, 1, 2, 5)))
        configs.append(config)
        if rng.random() < 0.001:
            schedule.restart[cycle] = 1
        if rng.random() < reacquire_rate:
            schedule.reacquire[cycle] = 1
    schedule.config = configs
    lanes = [[] for _ in range(4)]
    for _ in range(symbols):
        all_marked = rng.random() < marker_rate
        for lane in range(4):
            marker = int(all_marked or rng.random() < 0.003)
            lanes[lane].append((marker << 24) | rng.randrange(1 << 24))
    pilots = [[rng.randrange(1 << 32) for _ in range(256)] for _ in range(2)]
    return name, taps, schedule, lanes, pilots


def channel_case(name, seed, taps, cycles, qam_order, stall_rate=0.02, bubble_rate=0.1, **channel_args):
    rng = random.Random(seed)
    symbols = int(cycles / 1.25)
    channel = Channel(qam_order=qam_order, seed=seed, **channel_args)
    sent, markers = channel.symbols(symbols)
    lanes = channel.receive(sent, markers)
    config = dict(RESET_CONFIG, qam_order=qam_order, acq_length=channel.preamble)
    schedule = make_schedule(rng, cycles, symbols, stall_rate=stall_rate, bubble_rate=bubble_rate, config=config)
    return name, taps, schedule, lanes, channel.pilot_words()


def stall_sweep_case(name, seed, taps, cycles):
    """Stalls of 1, 2 and 3 cycles after every count of advancing cycles."""
    rng = random.Random(seed)
    advance = []
    gap = 0
    while len(advance) < cycles + 1:
        for length in (1, 2, 3):
            advance.extend([1] * (3 + gap % 14))
            advance.extend([0] * length)
        gap += 1
    advance = advance[:cycles + 1]
    sample_valid = [int(advance[cycle] and advance[cycle + 1] and rng.random() >= 0.05) for cycle in range(cycles)]
    schedule = Schedule(advance=advance, sample_valid=sample_valid, restart=[0] * cycles,
                        reacquire=[0] * cycles, config=[dict(RESET_CONFIG, acq_length=64)] * cycles)
    symbols = sum(sample_valid)
    channel = Channel(qam_order=3, seed=seed, frame_length=1024, preamble=64)
    sent, markers = channel.symbols(symbols)
    lanes = channel.receive(sent, markers)
    return name, taps, schedule, lanes, channel.pilot_words()


def long_preamble_case(name, seed, taps, stall_rate=0.02, bubble_rate=0.1):
    """Preamble in TRACK longer than 16,384 symbols, after an ACQ_LENGTH write."""
    rng = random.Random(seed)
    first_frame = 1024
    first_preamble = 256
    long_frame = 17000
    long_preamble = 16500
    symbols = first_frame + long_preamble + 300
    channel = Channel(qam_order=1, snr_db=30.0, seed=seed, preamble=first_preamble)

    # build both frames from the link's pilots and points
    sent = [[] for _ in range(4)]
    markers = []
    for number in range(symbols):
        if number < first_frame:
            position, preamble = number, first_preamble
        else:
            position, preamble = (number - first_frame) % long_frame, long_preamble
        markers.append(int(position == 0))
        for stream in range(4):
            if position < preamble:
                sent[stream].append(16 * channel.pilots[stream][position % 256])
            else:
                sent[stream].append(channel.random_point())
    lanes = channel.receive(sent, markers)

    # read every symbol, with stalls and bubbles
    cycles = int(symbols * 1.25)
    schedule = make_schedule(rng, cycles, symbols, stall_rate=stall_rate, bubble_rate=bubble_rate)
    if sum(schedule.sample_valid) != symbols:
        raise SystemExit(f"{name}: the schedule reads {sum(schedule.sample_valid)} of {symbols} symbols")

    # end 40 cycles after the last read, when that symbol has left the pipeline
    cycles = max(cycle for cycle in range(cycles) if schedule.sample_valid[cycle]) + 40
    for kind in ("sample_valid", "restart", "reacquire"):
        setattr(schedule, kind, getattr(schedule, kind)[:cycles])
    schedule.advance = schedule.advance[:cycles + 1]

    # write ACQ_LENGTH while the data of the first frame is read
    write_symbol = 640
    short_config = dict(RESET_CONFIG, qam_order=1, acq_length=first_preamble)
    long_config = dict(short_config, acq_length=long_preamble)
    read = 0
    schedule.config = []
    for cycle in range(cycles):
        read += schedule.sample_valid[cycle]
        schedule.config.append(short_config if read < write_symbol else long_config)
    return name, taps, schedule, lanes, channel.pilot_words()


def four_state_check(bad=False):
    """Icarus run of tb_xcheck.sv; returns a list of problems."""
    folder = BUILD / "xcheck"
    folder.mkdir(parents=True, exist_ok=True)
    files = [RTL_FOLDER / name for name in RTL if name != "sram_256x32.sv"]
    files += [HERE / "tb_xcheck.sv", CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"]
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-s", "tb_xcheck",
                               "-o", str(folder / "xcheck.vvp")] + [str(path) for path in files],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        return [f"Icarus failed: {(compiled.stdout + compiled.stderr).strip()[:500]}"]
    command = ["vvp", "-n", str(folder / "xcheck.vvp")] + (["+bad"] if bad else [])
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    if result.returncode != 0 or len(verdicts) != 1:
        return [f"four-state run gave no verdict, see {folder / 'sim.log'}"]
    print(f"{verdicts[0].split()[0]} four-state reset check{' (advance unknown once)' if bad else ''}: "
          f"{verdicts[0][5:]}", flush=True)
    return [] if verdicts[0].startswith("PASS") else [verdicts[0]]


def mutate_model():
    """Move one entry of the model's sine table by one step, to show that the comparison fails."""
    import model.datapath as datapath
    datapath.SINE[17] += 1


def run_case(case, binary, mutate=False):
    name, taps, schedule, lanes, pilots = case
    started = time.time()
    if mutate:
        mutate_model()
    folder = BUILD / "cases" / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected, pushed = model_trace(name, taps, schedule, lanes, pilots, stimulus)
    (folder / "stimulus.hex").write_text("".join(f"{word:042x}\n" for word in stimulus))
    (folder / "pilots.hex").write_text("".join(f"{(pilots[1][i] << 32) | pilots[0][i]:016x}\n"
                                               for i in range(256)))
    with open(folder / "expected.txt", "w") as handle:
        for cycle, (valid, word, tracking, cm, dm, rd_en, rd_addr) in enumerate(expected):
            text = "-" * 32 if word is None else f"{word:032x}"
            handle.write(f"{cycle} {valid} {text} {tracking} {cm:04x} {dm:04x} {rd_en} {rd_addr:02x}\n")
    trace = folder / "rtl_trace.txt"
    if trace.exists():
        trace.unlink()
    result = subprocess.run([str(binary), f"+stimulus={folder / 'stimulus.hex'}", f"+pilots={folder / 'pilots.hex'}",
                             f"+trace={trace}"], capture_output=True, text=True, timeout=3600)
    (folder / "rtl.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not trace.exists():
        return name, False, f"simulation failed, see {folder / 'rtl.log'}", time.time() - started
    mismatches = []
    lines = trace.read_text().splitlines()
    if len(lines) != len(expected):
        mismatches.append(f"trace has {len(lines)} cycles, model {len(expected)}")
    tracked = 0
    for line, want in zip(lines, expected):
        fields = line.split()
        cycle = int(fields[0])
        valid, word, tracking, cm, dm, rd_en, rd_addr = want
        got_valid = int(fields[1], 16)
        problems = []
        if got_valid != valid:
            problems.append(f"out_valid {got_valid} != {valid}")
        elif valid and int(fields[2], 16) != word:
            problems.append(f"out_word {fields[2]} != {word:032x}")
        if int(fields[3], 16) != tracking:
            problems.append(f"tracking {fields[3]} != {tracking}")
        if int(fields[4], 16) != cm:
            problems.append(f"cm_freq {fields[4]} != {cm:04x}")
        if int(fields[5], 16) != dm:
            problems.append(f"dm_freq {fields[5]} != {dm:04x}")
        if int(fields[6], 16) != rd_en or int(fields[7], 16) != rd_addr:
            problems.append(f"pilot read {fields[6]}/{fields[7]} != {rd_en}/{rd_addr:02x}")
        tracked += tracking
        if problems:
            mismatches.append(f"cycle {cycle}: " + ", ".join(problems))
            if len(mismatches) >= 5:
                break
    if mismatches:
        return name, False, "; ".join(mismatches), time.time() - started
    words = sum(1 for item in expected if item[0])
    return name, True, f"{len(expected)} cycles, {words} valid words, {len(pushed)} pushed, tracking in {tracked} cycles", \
        time.time() - started


def cases(length, seed):
    plan = []
    for taps in (2, 3, 4):
        plan.append(random_case(f"random_taps{taps}_seed{seed}", seed + taps, taps, length))
        plan.append(stall_sweep_case(f"stalls_taps{taps}_seed{seed}", seed + 10 + taps, taps, length // 2))
    plan.append(random_case(f"acq_length_taps3_seed{seed}", seed + 40, 3, length // 2, length_churn=0.2,
                            marker_rate=0.05, reacquire_rate=0.02))
    for qam_order in range(4):
        plan.append(channel_case(f"channel_qam{qam_order}_seed{seed}", seed + 20 + qam_order, 3, length, qam_order))
    plan.append(channel_case(f"channel_taps4_seed{seed}", seed + 30, 4, length, 3, previous_crosstalk_db=-30.0))
    plan.append(channel_case(f"channel_taps2_seed{seed}", seed + 31, 2, length, 1, crosstalk_db=-26.0))
    plan.append(channel_case(f"channel_offset_seed{seed}", seed + 32, 3, length, 3, offset_hz=-200e3,
                             differential_hz=-3e3, stall_rate=0.05, bubble_rate=0.2))
    plan.append(long_preamble_case(f"long_preamble_taps3_seed{seed}", seed + 50, 3))
    return plan


def main():
    global BUILD, VERILATOR_THREADS, RTL_FOLDER
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cycles", type=int, default=60000, help="cycles of a full-length case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--build", default=str(BUILD), help="folder for the builds and case files")
    parser.add_argument("--threads", type=int, default=12, help="threads for the three Verilator builds")
    parser.add_argument("--rtl", default=str(RTL_FOLDER),
                        help="folder of the RTL files, for a modified copy; use its own --build folder")
    parser.add_argument("--mutate", action="store_true",
                        help="run a model with one sine table entry off by one, and the four-state check "
                             "with advance unknown once; everything must fail")
    args = parser.parse_args()

    BUILD = pathlib.Path(args.build).resolve()
    RTL_FOLDER = pathlib.Path(args.rtl).resolve()
    plan = [case for case in cases(args.cycles, args.seed) if not args.only or args.only in case[0]]
    if not plan:
        raise SystemExit("no case matches")

    # build only the CANCEL_TAPS settings that the chosen cases use
    settings = sorted({case[1] for case in plan})
    builders = min(len(settings), args.threads)
    VERILATOR_THREADS = max(1, args.threads // builders)
    BUILD.mkdir(parents=True, exist_ok=True)
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=builders) as pool:
        for taps, binary in zip(settings, pool.map(build, settings)):
            binaries[taps] = binary

    problems = four_state_check(bad=args.mutate)
    if args.mutate and not problems:
        raise SystemExit("four-state check passed with advance unknown")
    if not args.mutate and problems:
        raise SystemExit("; ".join(problems))

    print(f"run: {len(plan)} cases, {args.cycles} cycles each (stall sweeps half, long preamble about 21,000), "
          f"seed {args.seed}", flush=True)
    failures = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, case, binaries[case[1]], args.mutate) for case in plan]
        for future in concurrent.futures.as_completed(futures):
            name, passed, detail, seconds = future.result()
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail} ({seconds:.0f} s)", flush=True)
    print(f"{len(plan) - failures} of {len(plan)} cases pass", flush=True)
    if args.mutate:
        print("mutated model: " + ("every case failed, as it must" if failures == len(plan) else
                                   f"{len(plan) - failures} cases passed against a wrong model"), flush=True)
        sys.exit(0 if failures == len(plan) else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
