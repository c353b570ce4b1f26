#!/usr/bin/env python3
"""Four-state simulation of gannat_cpr in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_SRAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"}


def fail(message):
    print(f"FAIL xcheck: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "xcheck"), help="work folder")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL file list")
    parser.add_argument("--force-unknown", action="store_true",
                        help="force the decoder valid flop unknown for one cycle, so the run must fail")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds allowed for the simulation")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Collect the RTL, the stand-ins and the kit's cell models
    # The clock gate and clock mux are kit cells, read from the kit's functional models.
    try:
        design = json.loads(Path(args.design).read_text())
        rtl = [ROOT / name for name in design["files"]]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the file list in {args.design}: {error}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [HERE / "sram_standin.v", HERE / "xcheck_tb.sv"] + rtl + [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source files: {', '.join(missing)}")
    if set(design.get("macros", [])) - KIT_SRAMS:
        fail(f"no stand-in for the macros {sorted(set(design['macros']) - KIT_SRAMS)}")

    # Compile
    print(f"xcheck: compiling {len(rtl)} RTL files with Icarus", flush=True)
    binary = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-s", "xcheck_tb", "-o", str(binary)]
    command += [str(path) for path in sources]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"Icarus did not compile: {error}")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print((compiled.stdout + compiled.stderr).strip()[-2000:], flush=True)
        fail(f"Icarus did not compile, see {out / 'compile.log'}")

    # Simulate and pass the progress lines through
    plusargs = ["+force_unknown"] if args.force_unknown else []
    started = time.time()
    verdicts = []
    with open(out / "sim.log", "w") as log:
        try:
            process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, cwd=out, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"vvp did not start: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith(("xcheck:", "PASS", "FAIL")):
                print(line.rstrip(), flush=True)
            if line.startswith(("PASS", "FAIL")):
                verdicts.append(line.split()[0])
            if time.time() - started > args.timeout:
                process.kill()
                fail(f"the simulation ran past {args.timeout:.0f} s")
        returncode = process.wait()

    # Judge the verdict line
    if returncode != 0:
        fail(f"vvp exited with status {returncode}, see {out / 'sim.log'}")
    if len(verdicts) != 1:
        fail(f"the simulation gave {len(verdicts)} verdict lines instead of one, see {out / 'sim.log'}")
    print(f"xcheck: simulated in {time.time() - started:.0f} s", flush=True)
    sys.exit(0 if verdicts[0] == "PASS" else 1)


if __name__ == "__main__":
    main()
