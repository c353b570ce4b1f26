#!/usr/bin/env python3
"""Pin table of the routed block"""

import argparse
import re
import sys
import textwrap

SIDES = ("west", "south", "east", "north")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
PIN_LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"FAIL pin table: {message}")
    sys.exit(1)


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = values[:4]
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            start = PIN_START.match(line)
            if start:
                current = {"name": start.group(1), "special": "+ SPECIAL" in start.group(3), "layer": None}
                pins.append(current)
                continue
            if current is None:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            layer = PIN_LAYER.match(line)
            if layer:
                if current["layer"] is None:
                    current["layer"] = layer.group(1)
                    current["shape"] = [int(value) for value in layer.group(2, 3, 4, 5)]
                continue
            place = PIN_PLACE.match(line)
            if place:
                current["x"] = int(place.group(2))
                current["y"] = int(place.group(3))
                continue
            if line.strip() in ("+ PORT", "") or line.strip().startswith("+ USE"):
                continue
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if units is None or die is None or declared is None:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(pins) != declared:
        fail(f"{path}: {len(pins)} pins read, {declared} declared")
    return units, die, pins


def side_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "south": pin["y"] - die[1],
        "east": die[2] - pin["x"],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def split_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_runs(pins):
    """Merge neighbours of one bus into runs of equal pitch"""
    runs = []
    for pin in pins:
        bus, bit = split_bit(pin["name"])
        if runs:
            run = runs[-1]
            last = run["pins"][-1]
            last_bus, last_bit = split_bit(last["name"])
            step = pin["position"] - last["position"]
            same_bus = bus == last_bus and bit is not None and last_bit is not None
            if same_bus and pin["layer"] == last["layer"]:
                direction = bit - last_bit
                if len(run["pins"]) == 1 and abs(direction) == 1:
                    run["direction"] = direction
                    run["pitch"] = step
                    run["pins"].append(pin)
                    continue
                if len(run["pins"]) > 1 and direction == run["direction"] and step == run["pitch"]:
                    run["pins"].append(pin)
                    continue
        runs.append({"pins": [pin], "direction": 0, "pitch": 0})
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the routed block as reStructuredText")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"pin table: reading {args.def_file}")
    units, die, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if not pin["special"]]
    for pin in signals:
        if "x" not in pin or pin["layer"] is None:
            fail(f"{pin['name']} has no placed shape")
        pin["side"] = side_of(pin, die)
        along_x = pin["side"] in ("south", "north")
        pin["position"] = pin["x"] if along_x else pin["y"]
    print(f"pin table: {len(signals)} signal pins, {len(pins) - len(signals)} supply pins")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    introduction = (
        f"The die of run {args.run} is {width:,.2f} um by {height:,.2f} um. Positions are pin centres in um "
        "from the die's south-west corner, y on the west and east edges and x on the south and north edges. "
        "Each edge is listed from south to north or from west to east."
    )
    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF of run {args.run}.",
        "   Run make integration-tables to write it again.",
        "",
        *textwrap.wrap(introduction, 79),
        "",
    ]

    for side in SIDES:
        on_side = sorted((pin for pin in signals if pin["side"] == side), key=lambda pin: pin["position"])
        if not on_side:
            continue
        axis = "x" if side in ("south", "north") else "y"
        lines += [
            f".. list-table:: {side.capitalize()} edge, run {args.run}",
            "   :header-rows: 1",
            "",
            "   * - Pins",
            "     - Layer",
            f"     - {axis} (um)",
            "     - Pitch (um)",
        ]
        for run in group_runs(on_side):
            first = run["pins"][0]
            last = run["pins"][-1]
            if len(run["pins"]) == 1:
                name = f"``{first['name']}``"
                position = f"{first['position'] / units:.2f}"
                pitch = ""
            else:
                name = f"``{first['name']}`` to ``{last['name']}``"
                position = f"{first['position'] / units:.2f} to {last['position'] / units:.2f}"
                pitch = f"{run['pitch'] / units:.2f}"
            lines += [f"   * - {name}", f"     - {first['layer']}", f"     - {position}", f"     - {pitch}"]
        lines.append("")
        print(f"pin table: {side} edge, {len(on_side)} pins")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin table: wrote {args.out}")


if __name__ == "__main__":
    main()
