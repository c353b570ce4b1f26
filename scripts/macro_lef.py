#!/usr/bin/env python3
"""SRAM abstracts for the flow"""

import argparse
import sys

import klayout.db as db

# GDS layers of the routing metals
LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}

# The kit's abstracts keep 0.6 um of OBS clearance beside every pin, and the windows keep it
# along the macro edge so that via landings on the pin stay clear of the OBS.
CLEARANCE = 0.6
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"


def fail(message):
    print(f"FAIL macro_lef: {message}", flush=True)
    sys.exit(1)


def parse_lef(path):
    with open(path) as file:
        lines = file.readlines()
    macro = None
    size = None
    pins = {}
    obstructions = {layer: [] for layer in LAYERS}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one macro")
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {name: [] for name in LAYERS}
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section and len(words) == 1:
            section = None
            layer = None
        elif section and keyword == "LAYER":
            layer = words[1]
        elif section and keyword == "RECT":
            if len(words) != 5:
                fail(f"{path}:{number}: unparsed RECT: {line.strip()}")
            box = db.DBox(*map(float, words[1:5]))
            if layer in LAYERS:
                target = pins[pin][layer] if section == "port" else obstructions[layer]
                target.append(box)
        elif section and keyword not in ("CLASS",):
            fail(f"{path}:{number}: unparsed statement in {section.upper()}: {line.strip()}")
    if macro is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    return lines, macro, size, pins, obstructions


def to_region(boxes, dbu):
    return db.Region([box.to_itype(dbu) for box in boxes]).merged()


def read_drawn(gds, macro):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    if cell is None:
        fail(f"{gds}: no cell {macro}")
    drawn = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{gds}: no {name} shapes ({layer}/{datatype})")
        drawn[name] = db.Region(cell.begin_shapes_rec(index)).merged()
    return layout.dbu, cell.dbbox(), drawn


# Pin windows
# A pin on the macro edge gets its clearance along that edge only, so that the pin's own
# wire further inside stays under the OBS. A pin inside the macro (the supply rings) gets
# its own shape alone.
def pin_windows(pins, size, dbu):
    width, height = size
    windows = {}
    for layer in LAYERS:
        boxes = []
        for shapes in pins.values():
            for box in shapes[layer]:
                if box.left <= 0 or box.right >= width:
                    box = db.DBox(box.left, box.bottom - CLEARANCE, box.right, box.top + CLEARANCE)
                elif box.bottom <= 0 or box.top >= height:
                    box = db.DBox(box.left - CLEARANCE, box.bottom, box.right + CLEARANCE, box.top)
                boxes.append(box & db.DBox(0, 0, width, height))
        windows[layer] = to_region(boxes, dbu)
    return windows


def exposed_metal(lef, gds):
    lines, macro, size, pins, obstructions = parse_lef(lef)
    dbu, bbox, drawn = read_drawn(gds, macro)
    if abs(bbox.width() - size[0]) > 0.01 or abs(bbox.height() - size[1]) > 0.01:
        fail(f"{macro}: the layout is {bbox.width()} x {bbox.height()} um, the LEF {size[0]} x {size[1]} um")
    exposed = {}
    for layer in LAYERS:
        covered = to_region(obstructions[layer], dbu) + to_region(
            [box for shapes in pins.values() for box in shapes[layer]], dbu)
        exposed[layer] = drawn[layer] - covered.merged()
    return macro, dbu, exposed


# Report the drawn metal that neither an OBS nor a pin covers
def check(lef, gds):
    macro, dbu, exposed = exposed_metal(lef, gds)
    failed = False
    for layer, region in exposed.items():
        pieces = list(region.each())
        area = region.area() * dbu * dbu
        print(f"macro_lef: {macro} {layer}: {len(pieces)} pieces of drawn metal outside OBS and pins, {area:.2f} um2",
              flush=True)
        for polygon in pieces[:5]:
            box = polygon.bbox().to_dtype(dbu)
            print(f"macro_lef:   at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
        failed = failed or bool(pieces)
    if failed:
        print(f"FAIL macro_lef: {lef} leaves drawn metal of {macro} open to routing", flush=True)
        return False
    print(f"PASS macro_lef: {lef} covers every drawn shape of {macro} on met1 to met4", flush=True)
    return True


def rectangles(region, dbu):
    boxes = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"a non-rectangular OBS piece at {piece}")
            boxes.append(piece.bbox().to_dtype(dbu))
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


# Write the run-time copy
# The pins are copied as they stand, each input with a gate area, because the kit's LEFs
# state no antenna values and the router would see no antenna rule on nets into the macros.
# The OBS cover the whole macro on met1 to met4 but for the pin windows.
def generate(lef, gds, out):
    lines, macro, size, pins, obstructions = parse_lef(lef)
    dbu, bbox, drawn = read_drawn(gds, macro)
    windows = pin_windows(pins, size, dbu)
    outline = db.Region(db.DBox(0, 0, *size).to_itype(dbu))

    text = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            skipping = True
            text.append(line)
            for layer in LAYERS:
                boxes = rectangles(outline - windows[layer], dbu)
                text.append(f"   LAYER  {layer} ;\n")
                for box in boxes:
                    text.append(f"      RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;\n")
                print(f"macro_lef: {macro} {layer}: {len(boxes)} OBS rectangles", flush=True)
            continue
        if skipping:
            if words == ["END"]:
                skipping = False
                text.append(line)
            elif words[:1] == ["LAYER"] and words[1].rstrip(";") not in LAYERS:
                fail(f"{lef}: OBS on {words[1]}, which the copy would drop")
            continue
        text.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            text.append(GATE_AREA)
    with open(out, "w") as file:
        file.writelines(text)
    print(f"macro_lef: wrote {out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the kit's abstract, or the abstract to check")
    parser.add_argument("--gds", required=True, help="the kit's layout of the macro")
    parser.add_argument("--out", help="the run-time copy to write; without it the LEF is only checked")
    args = parser.parse_args()

    if args.out:
        generate(args.lef, args.gds, args.out)
        if not check(args.out, args.gds):
            sys.exit(1)
    elif not check(args.lef, args.gds):
        sys.exit(1)


if __name__ == "__main__":
    main()
