#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT = 5.0
EDGE_CHANNEL = 15.0
TRACK_USE = 0.85
CHANNEL_USE = {"west": TRACK_USE, "deskew_gap": TRACK_USE, "pilot_gap": TRACK_USE, "transmit": TRACK_USE}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

NORTH_ROW = ["u_deskew_ram0", "u_deskew_ram1", "u_pilot_ram0"]
SOUTH_ROW = ["u_deskew_ram2", "u_deskew_ram3", "u_pilot_ram1"]
ROW_ORIENTATION = {"north": "FS", "south": "N"}
# The pilot RAMs face their LEF south edge (port 0 data) to the band, so their orientation is
# the other one of their row.
FACING_SOUTH = ["u_pilot_ram0", "u_pilot_ram1"]


def wanted_orientation(row, wrapper):
    if wrapper in FACING_SOUTH:
        return ROW_ORIENTATION["south" if row == "north" else "north"]
    return ROW_ORIENTATION[row]
CHANNELS = ["west", "deskew_gap", "pilot_gap", "transmit"]

INTERFACES = [
    ("lanes", "west", ["rxl_*", "rst_rxl*_n"]),
    ("decoder", "east", ["dec_*"]),
    ("configuration", "south", ["cfg_*"]),
    ("core clock and reset", "south", ["clk_core", "rst_core_n"]),
    ("pass-through in", "south", ["tx_in*", "clk_tx", "rst_tx_n"]),
    ("pass-through out", "north", ["tx_out*"]),
    ("test", "north", ["scan_*", "test_mode"]),
]
PORT_GROUPS = [
    ("south", "deskew_gap", ["cfg_*", "clk_core", "rst_core_n"]),
    ("north", "deskew_gap", ["scan_*", "test_mode"]),
    ("south", "transmit", ["tx_in*", "clk_tx", "rst_tx_n"]),
    ("north", "transmit", ["tx_out*"]),
]


class CheckError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes of every macro, and the first shape and layer of every pin."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "block": False}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macro["block"] = True
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "box": None, "layer": None}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and macro["pins"][pin]["box"] is None:
                macro["pins"][pin]["box"] = tuple(float(value) for value in words[1:5])
                macro["pins"][pin]["layer"] = layer
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path, required):
    """Die, core, tracks, components, pins and nets of a DEF."""
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not die or not rows:
        raise CheckError(f"{path} lacks UNITS, DIEAREA or ROW statements")
    scale = float(units.group(1))
    sections = def_sections(text)
    for name in required:
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")

    design = {"path": path, "scale": scale}
    design["die"] = tuple(int(value) / scale for value in die.groups())
    left = min(int(x) for x, _, _, _, _, _ in rows) / scale
    bottom = min(int(y) for _, y, _, _, _, _ in rows) / scale
    right = max((int(x) + int(count) * int(step)) for x, _, count, _, step, _ in rows) / scale
    top = max(int(y) for _, y, _, _, _, _ in rows) / scale
    row_height = min(int(y) for _, y, _, _, _, _ in rows if int(y) / scale > bottom) / scale - bottom
    design["core"] = (left, bottom, right, top + row_height)
    design["tracks"] = {}
    for direction, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["tracks"][(layer, direction)] = int(step) / scale

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", sections["COMPONENTS"], re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            components[unescape(name)] = (master, status, int(x) / scale, int(y) / scale, orientation)
        else:
            components[unescape(name)] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", sections["PINS"], re.S | re.M):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["pins"] = pins

    nets = {}
    if "NETS" in sections:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", sections["NETS"], re.S | re.M):
            name, rest = match.groups()
            nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
    design["nets"] = nets

    straps = []
    if "SPECIALNETS" in sections:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(met\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", sections["SPECIALNETS"]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((layer, int(width) / scale, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    design["straps"] = straps
    return design


def macro_box(design, lef, name):
    master, _, x, y, orientation = design["components"][name]
    width, height = lef[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def find_macros(design, lef):
    """The macro instance under each top-level SRAM wrapper."""
    found = {}
    for name, (master, _, _, _, _) in design["components"].items():
        if master in lef and lef[master]["block"]:
            found[name.split(".")[0].split("/")[0]] = name
    return found


class Checker:
    def __init__(self, pending):
        self.failures = []
        self.pending = pending

    def result(self, what, good, detail):
        key = "check_floorplan." + re.sub(r"[^a-z0-9]+", "_", what.lower()).strip("_")
        if key in self.pending:
            if good:
                print(f"check_floorplan: FAIL {what}: {detail}; it passes, so its row {key} must leave the pending list")
                self.failures.append(what)
            else:
                print(f"check_floorplan: OPEN {what}: {detail} (pending: {self.pending[key]})")
            return
        print(f"check_floorplan: {'PASS' if good else 'FAIL'} {what}: {detail}")
        if not good:
            self.failures.append(what)


def read_pending(path):
    """Rows of the pending list that name this script's items."""
    pending = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                raise CheckError(f"{path}: a row needs a key and a reason: {text!r}")
            if fields[0].startswith("check_floorplan."):
                pending[fields[0]] = fields[1]
    return pending


def cell_area(design, lef, scan_twins=False):
    total = 0.0
    for master, _, _, _, _ in design["components"].values():
        if master not in lef:
            raise CheckError(f"{design['path']}: {master} is in no LEF")
        # Filler and decap cells only fill the rows after routing, so they are no cell area
        if re.match(r"sky130_fd_sc_hd__(fill|decap)_", master):
            continue
        # The starting netlist counts each flop at its scan twin's area and no taps
        if scan_twins:
            if re.match(r"sky130_fd_sc_hd__tap", master):
                continue
            master = re.sub(r"^sky130_fd_sc_hd__(df[a-z]+_\d+)$", r"sky130_fd_sc_hd__s\1", master)
            if master not in lef:
                raise CheckError(f"{design['path']}: scan twin {master} is in no LEF")
        if not lef[master]["block"]:
            width, height = lef[master]["size"]
            total += width * height
    return total


def utilization(design, lef, macros, scan_twins=False):
    left, bottom, right, top = design["core"]
    macro_area = 0.0
    for name in macros.values():
        x0, y0, x1, y1 = macro_box(design, lef, name)
        macro_area += (x1 - x0) * (y1 - y0)
    return 100 * cell_area(design, lef, scan_twins) / ((right - left) * (top - bottom) - macro_area)


def check_macros(checker, design, lef, macros):
    left, bottom, right, top = design["core"]
    rows = {}
    for row, wrappers in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        boxes = []
        for wrapper in wrappers:
            if wrapper not in macros:
                checker.result(f"macro {wrapper}", False, "not found")
                continue
            name = macros[wrapper]
            _, status, x, y, orientation = design["components"][name]
            box = macro_box(design, lef, name)
            inside = box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
            channel = top - box[3] if row == "north" else box[1] - bottom
            good = status in ("FIXED", "FIRM") and orientation == wanted_orientation(row, wrapper) and inside and channel >= EDGE_CHANNEL
            checker.result(f"macro {wrapper}", good,
                           f"{status} {orientation} (wanted {wanted_orientation(row, wrapper)}), {'inside' if inside else 'outside'} the core, "
                           f"{channel:.1f} um to the {row} core edge (at least {EDGE_CHANNEL})")
            boxes.append(box)
        order = all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
        checker.result(f"{row} row order", order and len(boxes) == 3, "west to east as planned" if order else "out of order")
        rows[row] = boxes
    all_boxes = rows["north"] + rows["south"]
    overlaps = [(a, b) for i, a in enumerate(all_boxes) for b in all_boxes[i + 1:]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
    checker.result("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")
    return rows


def check_keepouts(checker, design, lef, rows):
    halos = [(x0 - KEEPOUT, y0 - KEEPOUT, x1 + KEEPOUT, y1 + KEEPOUT) for x0, y0, x1, y1 in rows["north"] + rows["south"]]
    inside = []
    for name, (master, status, x, y, orientation) in design["components"].items():
        if lef[master]["block"] or x is None:
            continue
        width, height = lef[master]["size"]
        for hx0, hy0, hx1, hy1 in halos:
            if x < hx1 and hx0 < x + width and y < hy1 and hy0 < y + height:
                inside.append(name)
                break
    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    checker.result("keep-outs", not inside, f"{len(inside)} cells within {KEEPOUT} um of a macro"
                   + (f", for example {inside[0]}" if inside else ""))
    checker.result("placement", not unplaced, f"{len(unplaced)} unplaced instances")


def check_pins(checker, design, rows):
    x_min, y_min, x_max, y_max = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            checker.result(f"pin {name}", False, "not placed")
            continue
        x, y = pin["at"]
        distance = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        sides[name] = min(distance, key=distance.get)
    for interface, side, patterns in INTERFACES:
        names = [name for name in sides if matches(name, patterns)]
        wrong = [name for name in names if sides[name] != side]
        checker.result(f"pins of {interface}", names and not wrong,
                       f"{len(names)} pins, {len(wrong)} off the {side} edge" + (f" ({wrong[0]})" if wrong else ""))
    unclaimed = [name for name in sides if not any(matches(name, patterns) for _, _, patterns in INTERFACES)]
    checker.result("pins of no interface", not unclaimed, f"{len(unclaimed)} pins" + (f" ({unclaimed[0]})" if unclaimed else ""))

    lanes = []
    for lane in range(4):
        heights = [design["pins"][name]["at"][1] for name in sides if matches(name, [f"rxl_*{lane}", f"rxl_*{lane}[[]*", f"rst_rxl{lane}_n"])]
        lanes.append((min(heights), max(heights)) if heights else None)
    ordered = all(lanes) and all(upper[0] > lower[1] for upper, lower in zip(lanes, lanes[1:]))
    checker.result("lane order", ordered, "lanes 0 to 3 from north to south on the west edge" if ordered else f"lane spans {lanes}")

    south = rows["south"]
    if len(south) == 3:
        gap = (south[0][2], south[1][0])
        core_pins = [design["pins"][name]["at"][0] for name in ("clk_core", "rst_core_n") if name in design["pins"]]
        good = len(core_pins) == 2 and all(gap[0] <= x <= gap[1] for x in core_pins)
        checker.result("core clock and reset", good, f"in the south deskew gap {gap[0]:.1f} to {gap[1]:.1f} um" if good else "outside the south deskew gap")
        east_end = south[2][0]
        transmit = [design["pins"][name]["at"][0] for name in sides if matches(name, ["tx_*", "clk_tx", "rst_tx_n"])]
        good = bool(transmit) and min(transmit) > east_end
        checker.result("pass-through pins", good, f"{len(transmit)} pins east of x = {east_end:.1f} um")


def check_layers(checker, design, flow_dir, limits):
    setting = None
    text = (flow_dir / "parasitics.tcl").read_text() if (flow_dir / "parasitics.tcl").is_file() else None
    if text is None:
        raise CheckError(f"{flow_dir / 'parasitics.tcl'} is missing")
    match = re.search(r"^set_routing_layers -signal (\S+)-(\S+)", text, re.M)
    if not match:
        raise CheckError(f"{flow_dir / 'parasitics.tcl'} sets no signal routing layers")
    setting = (match.group(1), match.group(2))
    if not Path(limits).is_file():
        raise CheckError(f"limits {limits} are missing")
    routing = tomllib.loads(Path(limits).read_text()).get("routing")
    if not routing or "top_layer" not in routing:
        raise CheckError(f"{limits} has no [routing] top_layer")
    good = setting == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]) and routing["top_layer"] == SIGNAL_LAYERS[-1]
    checker.result("routing layers", good, f"the flow routes signals on {setting[0]} to {setting[1]}, the limit is {routing['top_layer']}")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS]
    checker.result("pin layers", not high, f"{len(high)} signal pins above {SIGNAL_LAYERS[-1]}")
    supply = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {design["pins"][name]["layer"] for name in supply}
    checker.result("supply pins", bool(supply) and supply_layers == {"met5"}, f"{len(supply)} pins on {sorted(layer for layer in supply_layers if layer)}")


def check_scan(checker, design):
    plain = [name for name, component in design["components"].items() if re.match(r"sky130_fd_sc_hd__df", component[0])]
    scan = [name for name, component in design["components"].items() if re.match(r"sky130_fd_sc_hd__s(df|edf)", component[0])]
    gates = [name for name, component in design["components"].items() if re.match(r"sky130_fd_sc_hd__sdlclkp", component[0])]
    plain_gates = [name for name, component in design["components"].items() if re.match(r"sky130_fd_sc_hd__dlclkp", component[0])]
    checker.result("scan flops", scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")
    checker.result("clock gates", not plain_gates, f"{len(gates)} gates with a test enable, {len(plain_gates)} without")


def pin_point(design, lef, component, pin):
    master, _, x, y, orientation = design["components"][component]
    width, height = lef[master]["size"]
    x0, y0, x1, y1 = lef[master]["pins"][pin]["box"]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    if orientation == "FS":
        py = height - py
    elif orientation != "N":
        raise CheckError(f"{component} has orientation {orientation}, which the channel count does not handle")
    return px, py, width, height


def check_channels(checker, design, lef, macros, rows):
    left, bottom, right, top = design["core"]
    x_min, y_min, x_max, y_max = design["die"]
    vertical = 1 / design["tracks"][("met2", "X")] + 1 / design["tracks"][("met4", "X")]
    horizontal = 1 / design["tracks"][("met3", "Y")] + 0.5 / design["tracks"][("met1", "Y")]
    macro_pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            macro_pins.setdefault(inst, []).append((pin, net))

    for row, wrappers in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        boxes = rows[row]
        if len(boxes) != 3:
            raise CheckError(f"the {row} row lacks a macro")
        edges = [left] + [value for box in boxes for value in (box[0], box[2])] + [right]
        spans = list(zip(edges[0::2], edges[1::2]))
        carried = {name: set() for name in CHANNELS}
        edge_runs = []
        for index, (wrapper, box) in enumerate(zip(wrappers, boxes)):
            name = macros[wrapper]
            master = design["components"][name][0]
            westward, eastward = set(), set()
            for pin, net in macro_pins.get(name, []):
                if lef[master]["pins"].get(pin, {}).get("use") in ("POWER", "GROUND"):
                    continue
                px, py, width, height = pin_point(design, lef, name, pin)
                to_band = height - py if row == "south" else py
                distances = {"west": px, "east": width - px, "edge": height - to_band, "band": to_band}
                nearest = min(distances, key=distances.get)
                if nearest == "band":
                    continue
                if nearest == "west" or (nearest == "edge" and px < width / 2):
                    carried[CHANNELS[index]].add(net)
                else:
                    carried[CHANNELS[index + 1]].add(net)
                if nearest == "edge":
                    (westward if px < width / 2 else eastward).add(net)
            edge_y = y_max if row == "north" else y_min
            for pin_name, pin in design["pins"].items():
                if pin["at"] is None or pin["use"] in ("POWER", "GROUND") or abs(pin["at"][1] - edge_y) > 2.0:
                    continue
                if box[0] < pin["at"][0] < box[2]:
                    (westward if pin["at"][0] - box[0] < box[2] - pin["at"][0] else eastward).add(pin["net"])
            depth = top - box[3] if row == "north" else box[1] - bottom
            edge_runs.append((wrapper, depth, max(len(westward), len(eastward))))
        for group_row, channel, patterns in PORT_GROUPS:
            if group_row == row:
                carried[channel].update(pin["net"] for name, pin in design["pins"].items() if matches(name, patterns))
        for channel, (x0, x1) in zip(CHANNELS, spans):
            tracks = int((x1 - x0) * vertical * CHANNEL_USE[channel])
            straps = [strap for strap in design["straps"] if strap[0] == "met4" and x0 <= strap[2] <= x1 and strap[3] != strap[5]]
            nets = len(carried[channel])
            checker.result(f"{row} {channel} channel", nets <= tracks,
                           f"{x1 - x0:.1f} um, {nets} nets, {tracks} usable tracks, {len(straps)} met4 strap segments")
        for wrapper, depth, nets in edge_runs:
            tracks = int(depth * horizontal * TRACK_USE)
            checker.result(f"{row} edge channel of {wrapper}", nets <= tracks and depth >= EDGE_CHANNEL,
                           f"{depth:.1f} um, {nets} nets toward one side, {tracks} usable tracks")


def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--limits", default="signoff/gannat_cpr.limits.toml", help="the specification's limits")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()

    try:
        checker = Checker(read_pending(arguments.pending))
    except (CheckError, OSError) as error:
        print(f"check_floorplan: FAIL cannot read the pending list: {error!r}")
        return 1
    try:
        print("check_floorplan: reading LEF files")
        lef = read_lef(arguments.lef)
        print(f"check_floorplan: reading {arguments.floorplan_def}")
        start = read_def(arguments.floorplan_def, ["COMPONENTS", "PINS"])
        print(f"check_floorplan: reading {arguments.placed}")
        placed = read_def(arguments.placed, ["COMPONENTS", "PINS", "NETS", "SPECIALNETS"])

        macros = find_macros(start, lef)
        figure = utilization(start, lef, macros, scan_twins=True)
        checker.result("starting utilization", abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{figure:.1f}% of the core outside the macros, flops at their scan twins' area, "
                       f"taps left out (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
        macros = find_macros(placed, lef)
        print(f"check_floorplan: placed utilization {utilization(placed, lef, macros):.1f}% of the core outside the macros")
        checker.result("outline", placed["die"] == start["die"] and placed["core"] == start["core"],
                       "the placed design keeps the floorplan's die and core")

        rows = check_macros(checker, placed, lef, macros)
        check_keepouts(checker, placed, lef, rows)
        check_pins(checker, placed, rows)
        check_layers(checker, placed, Path(arguments.flow), arguments.limits)
        check_scan(checker, placed)
        check_channels(checker, placed, lef, macros, rows)
        print("check_floorplan: not checked here: scan chains, which the stitching stage checks as it builds them")
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"check_floorplan: FAIL cannot check: {error!r}")
        return 1

    if checker.failures:
        print(f"check_floorplan: FAIL ({len(checker.failures)} checks failed: {', '.join(checker.failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
