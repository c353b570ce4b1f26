#!/usr/bin/env python3
"""Acquisition and tracking of the datapath model on channel cases.

Each case runs framed symbols through tests/unit/datapath/channel.py and
model/datapath.py with the reset configuration, with stalls and bubbles,
and checks the last quarter of the run: the loops track, the common-mode
frequency register reads the carrier offset on average, and the symbol error rate and
the error vector magnitude of z are within the case's limits. The model is
bit-exact with the RTL (run_datapath.py), so these figures hold for both.
"""

import argparse
import concurrent.futures
import math
import pathlib
import random
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

from model.datapath import Datapath, level_index, signed_field  # noqa: E402
from channel import SYMBOL_RATE, Channel  # noqa: E402
from drive import make_schedule, run  # noqa: E402
from run_datapath import RESET_CONFIG  # noqa: E402

# name, channel settings, CANCEL_TAPS, symbols, limits on SER and EVM (dB)
CASES = [
    ("qam256_xt20_plus200k", dict(qam_order=3, offset_hz=200e3), 3, 60000, 2e-3, -29.0),
    ("qam256_xt20_minus200k", dict(qam_order=3, offset_hz=-200e3, differential_hz=-3e3, seed=4), 3, 60000,
     2e-3, -29.0),
    ("qam256_xt20_snr45", dict(qam_order=3, snr_db=45.0, seed=2), 3, 60000, 3e-4, -31.5),
    ("qam256_taps4", dict(qam_order=3, snr_db=45.0, previous_crosstalk_db=-30.0, seed=5), 4, 60000, 3e-4, -31.0),
    ("qam64_xt20", dict(qam_order=2, snr_db=33.0, seed=6), 3, 30000, 1e-4, -27.0),
    ("qam16_xt20", dict(qam_order=1, snr_db=30.0, seed=7), 3, 30000, 1e-4, -26.0),
    ("qpsk_xt20", dict(qam_order=0, snr_db=25.0, offset_hz=-200e3, seed=8), 3, 30000, 1e-4, -22.0),
    ("qam16_taps2", dict(qam_order=1, snr_db=30.0, crosstalk_db=-30.0, seed=9), 2, 30000, 1e-4, -26.0),
]

# Path B's oscillator starts 2.4 rad from path A's. A path that locks a quarter
# or half turn off gives an SER of 0.25 or more, while the channel of seed 13
# leaves about 4e-3 at any start phase, hence the looser limits.
for seed in range(11, 17):
    CASES.append((f"qam256_apart_plus50k_seed{seed}", dict(qam_order=3, offset_hz=50e3, start_drift=1.2, seed=seed),
                  3, 40000, 5e-3, -28.5))
for seed in range(11, 17):
    CASES.append((f"qam256_apart_zero_offset_seed{seed}", dict(qam_order=3, offset_hz=0.0, start_drift=1.2, seed=seed),
                  3, 40000, 5e-3, -28.5))
for seed in (11, 12):
    CASES.append((f"qam256_apart_xt26_seed{seed}", dict(qam_order=3, offset_hz=50e3, start_drift=1.2,
                                                         crosstalk_db=-26.0, seed=seed), 3, 40000, 5e-3, -28.5))


def run_case(case, loop_cm, loop_dm):
    name, settings, taps, symbols, ser_limit, evm_limit = case
    started = time.time()
    channel = Channel(**settings)
    sent, markers = channel.symbols(symbols)
    lanes = channel.receive(sent, markers)
    config = dict(RESET_CONFIG, qam_order=channel.qam_order, acq_length=channel.preamble)
    if loop_cm is not None:
        config["loop_cm"] = loop_cm
    if loop_dm is not None:
        config["loop_dm"] = loop_dm
    rng = random.Random(channel.seed)
    schedule = make_schedule(rng, int(symbols * 1.25) + 100, symbols, stall_rate=0.02, bubble_rate=0.1,
                             config=config)
    datapath = Datapath(cancel_taps=taps)
    cycles = len(schedule.sample_valid)
    readings = []

    def sample(cycle, model, request):
        if cycle >= 3 * cycles // 4:
            readings.append(signed_field(model.cm_freq, 0, 16))

    pushed = run(datapath, schedule, lanes, channel.pilot_words(), on_cycle=sample)

    # judge the last quarter of the symbols
    bits = channel.qam_order + 1
    errors = 0
    total = 0
    noise = 0.0
    power = 0.0
    for number in range(3 * len(pushed) // 4, len(pushed)):
        word = pushed[number]
        for stream in range(4):
            point = sent[stream][number]
            wanted = (level_index(int(point.real), bits) << 4) | level_index(int(point.imag), bits)
            errors += ((word >> (96 + 8 * stream)) & 0xFF) != wanted
            total += 1
            z_i = signed_field(word, 24 * stream + 12, 12)
            z_q = signed_field(word, 24 * stream, 12)
            noise += (z_i - point.real) ** 2 + (z_q - point.imag) ** 2
            power += abs(point) ** 2
    ser = errors / total
    evm = 10 * math.log10(max(noise, 1e-9) / power)
    frequency = sum(readings) / len(readings) * SYMBOL_RATE / 2 ** 20
    problems = []
    if len(pushed) != symbols:
        problems.append(f"{len(pushed)} words for {symbols} symbols")
    if not datapath.tracking:
        problems.append("loops not in TRACK")
    if abs(frequency - channel.offset_hz) > 0.02 * max(abs(channel.offset_hz), 50e3):
        problems.append(f"CM_FREQ reads {frequency / 1e3:.1f} kHz")
    if ser > ser_limit:
        problems.append(f"SER {ser:.2e} above {ser_limit:.0e}")
    if evm > evm_limit:
        problems.append(f"EVM {evm:.1f} dB above {evm_limit:.1f} dB")
    detail = (f"SER {ser:.2e}, EVM {evm:.1f} dB, CM_FREQ {frequency / 1e3:.1f} kHz "
              f"for {channel.offset_hz / 1e3:.0f} kHz")
    return name, problems, detail, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--loop-cm", type=lambda text: int(text, 0), help="LOOP_CM in place of the reset value")
    parser.add_argument("--loop-dm", type=lambda text: int(text, 0), help="LOOP_DM in place of the reset value")
    args = parser.parse_args()

    plan = [case for case in CASES if not args.only or args.only in case[0]]
    if not plan:
        raise SystemExit("no case matches")
    print(f"loop check: {len(plan)} cases", flush=True)
    failures = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, case, args.loop_cm, args.loop_dm) for case in plan]
        for future in concurrent.futures.as_completed(futures):
            name, problems, detail, seconds = future.result()
            failures += bool(problems)
            verdict = "FAIL" if problems else "PASS"
            reason = f" ({'; '.join(problems)})" if problems else ""
            print(f"{verdict} {name}: {detail}{reason} ({seconds:.0f} s)", flush=True)
    print(f"{len(plan) - failures} of {len(plan)} cases pass", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
