"""Expected results for a testbench run."""

import argparse
import os
import sys
import time

from model.top import GannatCpr, Stimulus

PARAM_WORDS = 32
PARAM_DEC_COUNT = 16
PARAM_CFG_COUNT = 17


def read_hex(path, bits):
    """Read one hex value a line, as $readmemh would."""
    values = []
    mask = (1 << bits) - 1
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise SystemExit(f"{path}:{number}: not a hex value: {text!r}")
            if value & ~mask:
                raise SystemExit(f"{path}:{number}: wider than {bits} bits")
            values.append(value)
    return values


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// written by model/vectors.py\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_stimulus(folder):
    params = read_hex(os.path.join(folder, "params.hex"), 32)
    if len(params) != PARAM_WORDS:
        raise SystemExit(f"{folder}/params.hex: {len(params)} words, expected {PARAM_WORDS}")
    lanes = [read_hex(os.path.join(folder, f"lane{k}.hex"), 28) for k in range(4)]
    core = read_hex(os.path.join(folder, "core.hex"), 8)
    cfg = read_hex(os.path.join(folder, "cfg_in.hex"), 66)
    if params[14] != len(core):
        raise SystemExit(f"{folder}: params say {params[14]} core entries, core.hex has {len(core)}")
    if params[15] != len(cfg):
        raise SystemExit(f"{folder}: params say {params[15]} cfg entries, cfg_in.hex has {len(cfg)}")
    for k in range(4):
        if params[13] != len(lanes[k]):
            raise SystemExit(f"{folder}: params say {params[13]} lane entries, lane{k}.hex has {len(lanes[k])}")
    return Stimulus(params, lanes, core, cfg)


def run_case(folder, cancel_taps):
    stimulus = load_stimulus(folder)
    start = time.time()
    print(f"model: {folder}: {stimulus.params[12]} core cycles", flush=True)
    block = GannatCpr(cancel_taps=cancel_taps)
    result = block.run(stimulus)
    params = list(stimulus.params)
    params[PARAM_DEC_COUNT] = len(result.dec_words)
    params[PARAM_CFG_COUNT] = len(result.cfg_words)
    write_hex(os.path.join(folder, "expect_dec.hex"), result.dec_words, 128)
    write_hex(os.path.join(folder, "expect_cfg.hex"), result.cfg_words, 34)
    write_hex(os.path.join(folder, "params.hex"), params, 32)
    seconds = time.time() - start
    print(f"model: {folder}: {len(result.dec_words)} decoder words, "
          f"{len(result.cfg_words)} response words, {seconds:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus folder.")
    parser.add_argument("cases", nargs="+", help="case names under the vector folder")
    parser.add_argument("--vectors", default="build/vectors")
    parser.add_argument("--cancel-taps", type=int, default=3)
    arguments = parser.parse_args()
    for name in arguments.cases:
        folder = os.path.join(arguments.vectors, name)
        if not os.path.isdir(folder):
            raise SystemExit(f"model: no stimulus folder {folder}")
        run_case(folder, arguments.cancel_taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
