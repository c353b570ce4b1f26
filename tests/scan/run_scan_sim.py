#!/usr/bin/env python3
"""Scan shift simulation of the gannat_cpr netlist in Icarus Verilog."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
DOMAINS = ["clk_core"] * 7 + ["rxl_clk0", "rxl_clk1", "rxl_clk2", "rxl_clk3", "clk_tx"]
EXTRA_BITS = 256
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"FAIL scan shift: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Read the chain list that the stitching stage writes."""
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                fail(f"{path}:{number}: cannot read the chain header '{line}'")
            chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")

    # Check the list against the planned chains
    if [chain["index"] for chain in chains] != list(range(len(DOMAINS))):
        fail(f"{path} lists chains {[chain['index'] for chain in chains]}, 0 to {len(DOMAINS) - 1} expected")
    for chain, domain in zip(chains, DOMAINS):
        if chain["domain"] != domain:
            fail(f"chain {chain['index']} is in {chain['domain']}, {domain} expected")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {chain['index']} has {len(chain['flops'])} flops for a length of {chain['length']}")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        fail(f"{path} lists a flop in more than one place")
    return chains


def run(command, log, timeout, what, **options):
    """Run a tool, keep its output and fail on an error or a time-out."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{what} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr).strip()[-2000:], flush=True)
        fail(f"{what} exited with status {result.returncode}, see {log}")
    return result


def cut_link(netlist, chain):
    """Open the scan input of the flop in the middle of a chain."""
    name = chain["flops"][len(chain["flops"]) // 2]
    for match in INSTANCE.finditer(netlist):
        if match.group(2).lstrip("\\") != name:
            continue
        end = netlist.index(");", match.end())
        body, count = re.subn(r"\.SCD\((\\\S+ |[^()])*\)", ".SCD()", netlist[match.end():end])
        if count != 1:
            fail(f"cannot find the scan input of {name} in the netlist")
        print(f"scan-sim: the scan input of {name} in chain {chain['index']} is left open", flush=True)
        return netlist[:match.end()] + body + netlist[end:]
    fail(f"cannot find {name} in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="stitched database (scan_chains.odb or final.odb)")
    parser.add_argument("--chains", required=True, help="chain list written with the stitched database")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan"), help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    parser.add_argument("--cut-chain", type=int, help="open one link in the middle of this chain, so the run must fail")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed for each tool")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    chains = read_chains(args.chains)
    print(f"scan-sim: {len(chains)} chains of {', '.join(str(chain['length']) for chain in chains)} flops", flush=True)
    if args.cut_chain is not None and not 0 <= args.cut_chain < len(chains):
        fail(f"--cut-chain {args.cut_chain} names no chain")

    # Collect the tools and the kit's cell models
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in models + [Path(args.db)]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Write the netlist from the database
    print(f"scan-sim: writing the netlist of {args.db}", flush=True)
    netlist_path = out / "gannat_cpr.v"
    netlist_path.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_DB=str(Path(args.db).resolve()), SCAN_NETLIST=str(netlist_path))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
                 out / "netlist.log", args.timeout, "OpenROAD", env=environment, cwd=ROOT)
    for line in result.stdout.splitlines():
        if line.startswith("scan-sim:"):
            print(line, flush=True)
    if "ERROR" in result.stdout + result.stderr or not netlist_path.is_file():
        fail(f"OpenROAD did not write the netlist, see {out / 'netlist.log'}")
    netlist = netlist_path.read_text()
    print(f"scan-sim: netlist written in {time.time() - started:.0f} s", flush=True)

    # Match the chain list against the netlist
    masters = {match.group(2).lstrip("\\"): match.group(1) for match in INSTANCE.finditer(netlist)}
    scan_flops = {name for name, master in masters.items() if master.startswith("sky130_fd_sc_hd__sdf")}
    listed = {name for chain in chains for name in chain["flops"]}
    if listed != scan_flops:
        missing = sorted(listed - scan_flops)[:3]
        unlisted = sorted(scan_flops - listed)[:3]
        fail(f"the chain list does not match the netlist's {len(scan_flops)} scan flops "
             f"(listed but not scan flops: {missing}, scan flops not listed: {unlisted})")
    print(f"scan-sim: the netlist holds {len(masters)} cells, and its {len(scan_flops)} scan flops are the listed ones",
          flush=True)

    # Cut one link when asked
    if args.cut_chain is not None:
        netlist = cut_link(netlist, chains[args.cut_chain])
        netlist_path = out / "gannat_cpr_cut.v"
        netlist_path.write_text(netlist)

    # Write the chain lengths and a random pattern longer than the longest chain
    bits = max(chain["length"] for chain in chains) + EXTRA_BITS
    generator = random.Random(args.seed)
    (out / "lengths.hex").write_text("".join(f"{chain['length']:x}\n" for chain in chains))
    (out / "pattern.hex").write_text("".join(f"{generator.getrandbits(len(chains)):03x}\n" for _ in range(bits)))

    # Compile
    # Flops get 1 ns from clock to Q, and every other cell none, so that no capture depends on
    # the order in which the simulator evaluates clock buffers of unequal depth.
    print("scan-sim: compiling with Icarus", flush=True)
    compile_start = time.time()
    binary = out / "scan_tb.vvp"
    sources = [HERE / "scan_tb.sv", netlist_path, HERE / "sram_standin.v"] + models
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_tb", "-o", str(binary)]
        + [str(path) for path in sources], out / "compile.log", args.timeout, "Icarus")
    print(f"scan-sim: compiled in {time.time() - compile_start:.0f} s", flush=True)

    # Simulate and pass the progress lines through
    simulation_start = time.time()
    verdicts = []
    reports = {}
    with open(out / "sim.log", "w") as log:
        try:
            process = subprocess.Popen(["vvp", "-n", str(binary), f"+bits={bits}"], cwd=out, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"vvp did not start: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith(("PASS", "FAIL")):
                verdicts.append(line.rstrip())
            elif line.startswith("scan-sim:"):
                print(line.rstrip(), flush=True)
                report = re.match(r"scan-sim: chain (\d+) length (\d+) checked (\d+) misses (\d+)$", line.rstrip())
                if report:
                    reports[int(report.group(1))] = [int(value) for value in report.groups()[1:]]
            if time.time() - simulation_start > args.timeout:
                process.kill()
                fail(f"the simulation ran past {args.timeout:.0f} s")
        returncode = process.wait()

    # Judge the run
    if returncode != 0:
        fail(f"vvp exited with status {returncode}, see {out / 'sim.log'}")
    if len(verdicts) != 1:
        fail(f"the simulation gave {len(verdicts)} verdict lines instead of one, see {out / 'sim.log'}")
    print(f"scan-sim: simulated in {time.time() - simulation_start:.0f} s", flush=True)
    for chain in chains:
        length, checked, misses = reports.get(chain["index"], (None, None, None))
        if length != chain["length"] or checked != bits:
            print(f"FAIL scan shift: chain {chain['index']} reported {checked} bits checked at length {length}, "
                  f"{bits} bits at length {chain['length']} expected", flush=True)
            sys.exit(1)
    print(verdicts[0], flush=True)
    sys.exit(0 if verdicts[0].startswith("PASS") else 1)


if __name__ == "__main__":
    main()
