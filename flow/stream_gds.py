# GDS stream-out

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


# Check that the technology's LEFs resolve from the DEF's folder
# KLayout reads them relative to the DEF, and one that is not found costs the layout its vias
# with nothing more than a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
def_folder = os.path.dirname(os.path.abspath(args.def_file))
lef_files = list(options.lefdef_config.lef_files)
if not lef_files:
    fail(f"{args.tech} names no LEF files")
for lef in lef_files:
    path = os.path.normpath(os.path.join(def_folder, lef))
    if not os.path.isfile(path):
        fail(f"LEF {lef} is not found from {def_folder}")
    print(f"gds: LEF {path}")

# Read the DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF has no cell {args.top}")
print(f"gds: read {args.def_file}")

# Empty the cells that stand for library cells and macros
# Only the vias that the reader made stay, and every other cell is filled from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell and macro layouts
# The SRAM files share their bit-cell and periphery cells, so a later copy of a cell replaces
# the earlier one rather than adding its shapes a second time.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in args.gds:
    layout.read(gds, gds_options)
    print(f"gds: merged {gds}")

# Keep the design's own tree
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# Check the top cell, the cells and the vias
errors = 0
tops = [cell.name for cell in result.top_cells()]
if tops != [args.top]:
    print(f"gds: error: top cells are {tops}, expected {args.top} alone")
    errors += 1
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
for name in empty:
    print(f"gds: error: cell {name} has no layout")
errors += len(empty)

with open(args.def_file) as file:
    text = file.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))

# Refuse metal fill
# The platform's layer mapping streams DEF fill shapes to the wrong layers, and the block
# places none, so any fill in the DEF is an error until the mapping is corrected.
fills = re.search(r"^FILLS (\d+) ;", text, re.M)
if fills and int(fills.group(1)):
    print(f"gds: error: the DEF holds {fills.group(1)} fill shapes")
    errors += 1
via_uses = collections.Counter()
for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S):
    for name in re.findall(r"\)\s+([A-Za-z_][^\s()+;]*)", section):
        if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            via_uses[name] += 1
del text

instances = collections.Counter()
for instance in result_top.each_inst():
    instances[instance.cell.name] += instance.size()
gds_vias = sum(count for name, count in instances.items() if name.startswith("VIA_"))
gds_cells = sum(count for name, count in instances.items() if not name.startswith("VIA_"))
def_vias = sum(via_uses.values())
print(f"gds: {gds_cells} cell instances in the GDS, {components} components in the DEF")
print(f"gds: {gds_vias} via instances in the GDS, {def_vias} vias in the DEF")
if gds_cells != components:
    print("gds: error: the GDS and the DEF differ in cells")
    errors += 1
if gds_vias != def_vias or def_vias == 0:
    print("gds: error: the GDS and the DEF differ in vias")
    errors += 1

via_cells = {name: count for name, count in instances.items() if name.startswith("VIA_")}
for layer_name, (layer, datatype) in {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}.items():
    index = result.find_layer(layer, datatype)
    cuts = 0
    if index is not None:
        cuts = sum(result.cell(name).shapes(index).size() * count for name, count in via_cells.items())
    print(f"gds: {cuts} {layer_name} cuts in routed vias")
    if cuts == 0 and layer_name != "mcon":
        print(f"gds: error: no {layer_name} cuts")
        errors += 1

if errors:
    fail(f"{errors} problems, {args.out} not written")
result.write(args.out)
print(f"gds: wrote {args.out}")
