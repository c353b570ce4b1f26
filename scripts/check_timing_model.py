#!/usr/bin/env python3
"""Timing model against the flat block"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Clocks whose port paths every model of a mode must carry, with the directions they time
EXPECTED = {
    "func": {
        "clk_core": ("input", "output"),
        "rxl_clk0": ("input",),
        "rxl_clk1": ("input",),
        "rxl_clk2": ("input",),
        "rxl_clk3": ("input",),
        "clk_tx": ("input", "output"),
    },
    "shift": {
        "scan_clk": ("input", "output"),
    },
}

# Ports that need no arc: the test controls held by case analysis, in func the scan clock, and
# in shift the functional clocks, which every clock_mux deselects
UNTIMED = {
    "func": {"test_mode", "scan_en", "scan_clk"},
    "shift": {"test_mode", "scan_en", "clk_core", "clk_tx", "rxl_clk0", "rxl_clk1", "rxl_clk2", "rxl_clk3"},
}

CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output",
    ("output", "min"): "earliest output",
}


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+')
    return pattern.findall(text)


def parse_group(items, position):
    """Parse the body of a group up to its closing brace"""
    entries = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return entries, position + 1
        if word == ";":
            position += 1
            continue
        name = word
        position += 1
        if position >= len(items):
            raise Failure(f"Liberty ends after '{name}'")
        if items[position] == ":":
            value = items[position + 1].strip('"')
            position += 2
            entries.append((name, value))
            continue
        if items[position] != "(":
            raise Failure(f"Liberty: unparsed statement at '{name} {items[position]}'")
        depth = 0
        arguments = []
        while True:
            word = items[position]
            position += 1
            if word == "(":
                depth += 1
                if depth == 1:
                    continue
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            if word != ",":
                arguments.append(word.strip('"'))
        if position < len(items) and items[position] == "{":
            body, position = parse_group(items, position + 1)
            entries.append((name, {"arguments": arguments, "body": body}))
        else:
            entries.append((name, arguments))
    raise Failure("Liberty: a group is not closed")


def read_model(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != "library":
        raise Failure(f"{path} is not a Liberty library")
    library, _ = parse_group(items, items.index("{") + 1)
    cells = [value for name, value in library if name == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, one expected")
    cell = cells[0]
    pins = {}

    def collect(body):
        for name, value in body:
            if name == "bus":
                collect(value["body"])
            elif name == "pin":
                pins[value["arguments"][0]] = value["body"]

    collect(cell["body"])
    return cell["arguments"][0], pins


def model_arcs(pins):
    """Port, direction and clock of every arc, and the clock ports"""
    arcs = set()
    clocks = set()
    insertion = {}
    for pin, body in pins.items():
        attributes = dict(entry for entry in body if not isinstance(entry[1], dict))
        direction = attributes.get("direction")
        if attributes.get("clock") == "true":
            clocks.add(pin)
        for name, value in body:
            if name != "timing":
                continue
            timing = dict(entry for entry in value["body"] if not isinstance(entry[1], dict))
            kind = timing.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table_name, table in value["body"]:
                    if table_name == "cell_rise":
                        values = [entry for entry in table["body"] if entry[0] == "values"]
                        insertion[(pin, kind)] = float(values[0][1][0])
                continue
            related = timing.get("related_pin")
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                arcs.add(("input", pin, related))
            elif kind in ("rising_edge", "falling_edge"):
                arcs.add(("output", pin, related))
            else:
                raise Failure(f"model: {pin} has an arc of type {kind}, which the check does not know")
        if direction not in ("input", "output", "inout"):
            raise Failure(f"model: {pin} has no direction")
    return arcs, clocks, insertion


def netlist_ports(path, top):
    """Declarations of the top module's ports, as written"""
    declarations = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif declarations and line.strip() and not line.strip().startswith(("wire", "//")):
                break
    if not declarations:
        raise Failure(f"{path}: no ports of module {top}")
    return declarations


def port_bits(declarations):
    bits = {}
    for direction, width, name in declarations:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def write_wrapper(path, declarations, cell):
    lines = [f"module {cell}_model_top ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in declarations) + ");")
    for direction, width, name in declarations:
        lines.append(f" {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in declarations)
    lines.append(f" {cell} u_model (\n{connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sdc(source, path):
    """The mode's constraints without drivers and port delays, which the check sets itself"""
    kept = []
    dropped = 0
    for line in Path(source).read_text().splitlines():
        if re.match(r"\s*(set_driving_cell|set_input_delay|set_output_delay)\s", line):
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        raise Failure(f"{source}: no driver or port delay found, so this is not the expected SDC")
    Path(path).write_text("\n".join(kept) + "\n")


def false_path_ports(sdc):
    """Port patterns that a full false path of the SDC names with -from or -to"""
    patterns = []
    for line in Path(sdc).read_text().splitlines():
        if not re.match(r"\s*set_false_path\s", line) or re.search(r"\s-(setup|hold)\b", line):
            continue
        for match in re.finditer(r"-(?:from|to) \[get_ports ([^\]]+)\]", line):
            patterns += match.group(1).strip("{}\"").split()
    return patterns


def run_session(side, environment, log, threads):
    start = time.time()
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "check_timing_model.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment, "CHECK_SIDE": side},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = Path(log).read_text()
    if result.returncode != 0 or "Error" in text or f"check: {side} slack of" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"{side} session failed (exit {result.returncode}), see {log}:\n{tail}")
    print(f"check: {side} session done in {time.time() - start:.0f} s")


def read_result(path):
    clocks = {}
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) >= 3:
            clocks[fields[1]] = (float(fields[2]), fields[3:])
        elif fields[0] == "path" and len(fields) == 7 and fields[6] == "none":
            slacks[tuple(fields[1:6])] = None
        elif fields[0] == "path" and len(fields) == 9:
            slacks[tuple(fields[1:6])] = (fields[6], float(fields[7]), fields[8])
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    return clocks, slacks


def write_tables(arguments):
    """Tables of the integration notes from the checks of every mode and corner"""
    parser = argparse.ArgumentParser(description="Write the model check's tables as reStructuredText")
    parser.add_argument("--check-dir", required=True, help="folder of the checks that make handoff ran")
    parser.add_argument("--run", required=True, help="run that made the routed database")
    parser.add_argument("--clocks-out", required=True, help="table of clock insertion")
    parser.add_argument("--out", required=True, help="tables of the port figures")
    args = parser.parse_args(arguments)
    folder = Path(args.check_dir)
    corners = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
    header = [f".. Generated by scripts/check_timing_model.py tables from the checks of run {args.run}.",
              "   Run make integration-tables to write it again.", ""]

    # Insertion of every clock at each corner
    lines = header + [f".. list-table:: Clock insertion from the models, run {args.run}", "   :header-rows: 1", "",
              "   * - Clock", "     - Mode"]
    lines += [f"     - {corner} (ns)" for corner in corners]
    for mode in EXPECTED:
        insertion = {}
        for corner in corners:
            facts = folder / f"gannat_cpr_{mode}_{corner}_facts.tsv"
            if not facts.is_file():
                raise Failure(f"{facts} is missing")
            for line in facts.read_text().splitlines():
                fields = line.split("\t")
                if fields[0].endswith("_insertion"):
                    insertion.setdefault(fields[1], {}).setdefault(corner, {})[fields[0]] = fields[2]
        for clock in sorted(insertion):
            lines += [f"   * - ``{clock}``", f"     - {mode}"]
            lines += [f"     - {insertion[clock][corner]['min_insertion']} to {insertion[clock][corner]['max_insertion']}"
                      for corner in corners]
    lines.append("")
    Path(args.clocks_out).write_text("\n".join(lines))

    # Port figures of every mode
    lines = list(header)
    for mode in EXPECTED:
        figures = {}
        for corner in corners:
            summary = folder / f"gannat_cpr_{mode}_{corner}_summary.tsv"
            if not summary.is_file():
                raise Failure(f"{summary} is missing")
            for line in summary.read_text().splitlines()[1:]:
                clock, check, paths, extreme, port, apart, derates = line.split("\t")
                figures.setdefault((clock, check), {})[corner] = (float(extreme), port, float(apart), float(derates))
        lines += [f".. list-table:: Mode ``{mode}``, run {args.run}", "   :header-rows: 1", "",
                  "   * - Clock", "     - Check"]
        lines += [f"     - {corner} (ns)" for corner in corners]
        lines += ["     - Apart (ps)", "     - Derates at ss (ps)"]
        for (clock, check), by_corner in sorted(figures.items()):
            if set(by_corner) != set(corners):
                raise Failure(f"{clock} {check} is missing at a corner in mode {mode}")
            lines += [f"   * - ``{clock}``", f"     - {check}"]
            lines += [f"     - {by_corner[corner][0]:.3f}" for corner in corners]
            apart = max(entry[2] for entry in by_corner.values())
            lines += ["     - not in the model" if check == CHECKS[("output", "min")] else f"     - {apart:.1f}",
                      f"     - {by_corner['ss_100C_1v60'][3]:.0f}"]
        lines.append("")
    # Name the models whose port paths rest on the SRAMs' typical-only views
    through = {}
    for mode in EXPECTED:
        for corner in corners:
            for line in (folder / f"gannat_cpr_{mode}_{corner}_facts.tsv").read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "macro_paths" and int(fields[1]):
                    through[f"{mode} at {corner}"] = int(fields[1])
    if through:
        counts = ", ".join(f"{count} in {model}" for model, count in through.items())
        lines += [f"Port paths through an SRAM, whose figures are estimates at ss and ff: {counts}.", ""]
    else:
        lines += [f"In run {args.run} no port path of any model passes through an SRAM.", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"check: tables of run {args.run} written to {args.clocks_out} and {args.out}")
    return 0


def main():
    if sys.argv[1:2] == ["tables"]:
        try:
            return write_tables(sys.argv[2:])
        except (Failure, ValueError, KeyError) as error:
            print(f"FAIL tables: {error}")
            return 1
    parser = argparse.ArgumentParser(description="Compare a block timing model with the flat timing of the routed block")
    parser.add_argument("--model", required=True, help="Liberty model of one corner and mode")
    parser.add_argument("--mode", required=True, choices=sorted(EXPECTED))
    parser.add_argument("--sdc", required=True, help="the mode's signed-off SDC")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--spef", required=True, help="SPEF of the model's corner")
    parser.add_argument("--lib", action="append", required=True, help="cell and macro Liberty of the corner")
    parser.add_argument("--top", default="gannat_cpr")
    parser.add_argument("--load-pf", type=float, default=0.015, help="load on every output")
    parser.add_argument("--margin-ns", type=float, required=True, help="agreement of setup and hold")
    parser.add_argument("--output-margin-ns", type=float, required=True, help="agreement of clock to output")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = Path(args.model).stem
    try:
        for path in [args.model, args.sdc, args.netlist, args.spef, *args.lib]:
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")

        # Read the model
        cell, pins = read_model(args.model)
        if cell != args.top:
            raise Failure(f"model cell is {cell}, not {args.top}")
        arcs, clock_ports, insertion = model_arcs(pins)
        print(f"check: {name}: {len(pins)} pins, {len(arcs)} port and clock pairs")

        # Hold the model to the netlist's ports and the mode's clocks
        declarations = netlist_ports(args.netlist, args.top)
        bits = port_bits(declarations)
        if set(bits) - set(pins) or set(pins) - set(bits) - {"VDD", "VSS"}:
            raise Failure(f"model and netlist ports differ: {sorted(set(bits) ^ set(pins) - {'VDD', 'VSS'})[:10]}")
        timed_ports = {port for _, port, _ in arcs}
        untimed = [port for port in sorted(bits)
                   if port not in timed_ports and port not in clock_ports and port not in UNTIMED[args.mode]]
        # A port without an arc must have no path in the flat block either, which mode shift
        # gives the data ports whose only loads are scan flops' D pins (false paths there)
        probes = sorted((bits[port], port, clock) for port in untimed for clock in EXPECTED[args.mode])
        if untimed:
            print(f"check: {name}: {len(untimed)} ports have no arc in the model, "
                  f"probed in the flat block against {' '.join(EXPECTED[args.mode])}")
        for clock, directions in EXPECTED[args.mode].items():
            for direction in directions:
                if not any(arc[0] == direction and arc[2] == clock for arc in arcs):
                    raise Failure(f"the model has no {direction} arc against {clock}")
        for clock in clock_ports:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if (clock, kind) not in insertion:
                    raise Failure(f"the model has no {kind} on {clock}")

        # Time the flat block
        ports_file = out / f"{name}.ports"
        ports_file.write_text("".join(f"{direction} {{{port}}} {clock}\n"
                                      for direction, port, clock in sorted(set(arcs) | set(probes))))
        flat_sdc = out / f"{name}_flat.sdc"
        write_sdc(args.sdc, flat_sdc)
        common = {"CHECK_PORTS": str(ports_file), "CHECK_LOAD": str(args.load_pf), "TMPDIR": "/tmp"}
        run_session("flat", {**common, "CHECK_LIBS": " ".join(args.lib), "CHECK_NETLIST": args.netlist,
                             "CHECK_TOP": args.top, "CHECK_SPEF": args.spef, "CHECK_SDC": str(flat_sdc),
                             "CHECK_RESULT": str(out / f"{name}_flat.tsv")},
                    out / f"{name}_flat.log", args.threads)
        flat_clocks, flat = read_result(out / f"{name}_flat.tsv")
        timed_probes = sorted({f"{port} against {clock}" for direction, port, clock in probes
                               for pass_name in ("derated", "underated") for check in ("max", "min")
                               if flat.get((pass_name, direction, port, clock, check)) is not None})
        if timed_probes:
            raise Failure(f"{len(timed_probes)} ports have no arc in the model but a path in the flat block: "
                          f"{' '.join(timed_probes[:8])}")
        if probes:
            print(f"check: {name}: none of the {len(untimed)} ports without an arc has a path in the flat block")

        # Time the model with the same clocks
        clocks_file = out / f"{name}_clocks.tcl"
        clock_lines = []
        for clock, (period, sources) in sorted(flat_clocks.items()):
            clock_lines.append(f"create_clock -name {clock} -period {period:.4f} [get_ports {{{' '.join(sources)}}}]")
        clock_lines.append("set_propagated_clock [all_clocks]")
        clocks_file.write_text("\n".join(clock_lines) + "\n")
        wrapper = out / f"{name}_top.v"
        write_wrapper(wrapper, declarations, args.top)
        run_session("model", {**common, "CHECK_LIBS": args.model, "CHECK_NETLIST": str(wrapper),
                              "CHECK_TOP": f"{args.top}_model_top", "CHECK_CLOCKS": str(clocks_file),
                              "CHECK_RESULT": str(out / f"{name}_model.tsv")},
                    out / f"{name}_model.log", args.threads)
        model_clocks, model = read_result(out / f"{name}_model.tsv")
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # Compare every port path with the flat block without derates
    false_paths = false_path_ports(args.sdc)
    failures = []
    bounds = []
    excluded = set()
    through_macros = []
    rows = []
    for direction, port, clock in sorted(arcs):
        for check in ("max", "min"):
            label = CHECKS[(direction, check)]
            flat_value = flat.get(("underated", direction, port, clock, check))
            derated_value = flat.get(("derated", direction, port, clock, check))
            model_value = model.get(("model", direction, port, clock, check))
            if flat_value is None and derated_value is None and model_value is not None and \
                    any(fnmatch.fnmatchcase(port, pattern) for pattern in false_paths):
                excluded.add((port, clock))
                continue
            if flat_value is None and model_value is None and derated_value is None:
                if check == "min":
                    continue
                failures.append(f"{port} {label} against {clock}: no path in the flat block or the model")
                continue
            if flat_value is None or model_value is None or derated_value is None:
                side = "model" if model_value is None else "flat block"
                failures.append(f"{port} {label} against {clock}: no path in the {side}")
                continue
            if flat_value[0] == "bound":
                bounds.append((port, clock, derated_value[1]))
                continue
            if derated_value[2] != "-":
                through_macros.append(f"{port} {label} through {derated_value[2]}")
            difference = model_value[1] - flat_value[1]
            derating = flat_value[1] - derated_value[1]
            period = flat_clocks[clock][0]
            if direction == "input":
                value = period - model_value[1] if check == "max" else -model_value[1]
            else:
                value = period - model_value[1] if check == "max" else model_value[1]
            rows.append((clock, label, port, value, difference, derating))
            # The model has one clock-to-output table, the latest arrival, so the earliest
            # arrival is reported beside it and not compared.
            if (direction, check) == ("output", "min"):
                continue
            margin = args.output_margin_ns if direction == "output" else args.margin_ns
            if abs(difference) > margin:
                failures.append(f"{port} {label} against {clock}: model {model_value[1]:.3f} ns of slack, "
                                f"flat {flat_value[1]:.3f} ns, apart by {difference * 1e3:+.0f} ps")

    # Report each clock's worst agreement, its extreme figure and what the derates add
    compared = sum(1 for row in rows if row[1] != CHECKS[("output", "min")])
    print(f"check: {name}: {compared} port paths compared, margins {args.margin_ns * 1e3:.0f} ps on setup and hold, "
          f"{args.output_margin_ns * 1e3:.0f} ps on clock to output")
    print(f"  {'clock':10s} {'check':24s} {'paths':>5s} {'extreme (ns)':>12s} {'port':18s} "
          f"{'apart (ps)':>10s} {'derates (ps)':>12s}")
    summary = []
    for group in sorted({row[:2] for row in rows}):
        members = [row for row in rows if row[:2] == group]
        early = group[1] == CHECKS[("output", "min")]
        extreme = min(members, key=lambda row: row[3]) if early else max(members, key=lambda row: row[3])
        apart = max(abs(row[4]) for row in members)
        derating = max(row[5] for row in members)
        print(f"  {group[0]:10s} {group[1]:24s} {len(members):5d} {extreme[3]:12.3f} {extreme[2]:18s} "
              f"{apart * 1e3:10.1f} {derating * 1e3:12.1f}")
        summary.append(f"{group[0]}\t{group[1]}\t{len(members)}\t{extreme[3]:.3f}\t{extreme[2]}\t"
                       f"{apart * 1e3:.1f}\t{derating * 1e3:.1f}")
    # Name the port paths that rest on the SRAMs' typical-only views
    print(f"  port paths through an SRAM: {len(through_macros)}")
    for entry in through_macros[:10]:
        print(f"    {entry}")
    for port, clock in sorted(excluded):
        print(f"  {port}: a false path against {clock} in mode {args.mode}, so its arc in the model is no budget")
    for port, clock, slack in bounds:
        print(f"  {port}: set_max_delay bound, not a check against {clock}; flat slack {slack:.3f} ns with derates")
    (out / f"{name}_summary.tsv").write_text(
        "clock\tcheck\tpaths\textreme (ns)\tport\tapart (ps)\tderates (ps)\n" + "\n".join(summary) + "\n")
    facts = [f"macro_paths\t{len(through_macros)}"]
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        figures = ", ".join(f"{clock} {insertion[(clock, kind)]:.3f}" for clock in sorted(clock_ports))
        print(f"  {kind.split('_')[0]} insertion (ns): {figures}")
        facts += [f"{kind.split('_')[0]}_insertion\t{clock}\t{insertion[(clock, kind)]:.3f}" for clock in sorted(clock_ports)]
    (out / f"{name}_facts.tsv").write_text("\n".join(facts) + "\n")

    for failure in failures[:20]:
        print(f"FAIL {name}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {name}: {len(failures) - 20} more port paths disagree, see {out}")
    if failures or not rows:
        print(f"FAIL {name}: {len(failures)} port paths fail")
        return 1
    print(f"PASS {name}: {compared} port paths agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
