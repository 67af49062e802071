# Stream-out of lugano_mig

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"gds: error: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.tech] + args.lef + args.gds:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# run-time technology
# The .lyt is copied beside the GDS with absolute LEF paths, because KLayout
# looks for its LEF files relative to the DEF and only warns on a lost via.
tree = ElementTree.parse(args.tech)
lefdef = tree.getroot().find("reader-options/lefdef")
for element in lefdef.findall("lef-files"):
    lefdef.remove(element)
for lef in args.lef:
    ElementTree.SubElement(lefdef, "lef-files").text = os.path.abspath(lef)
tech_copy = os.path.join(os.path.dirname(os.path.abspath(args.out)), "klayout.lyt")
tree.write(tech_copy, encoding="utf-8", xml_declaration=True)

tech = db.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}")

# vias placed by the DEF
# Every via that the routing places must have become a cell, because KLayout
# drops a via it can't resolve with a warning only.
placed_vias = set()
keywords = {"MASK", "NEW", "RECT", "VIRTUAL"}
after_point = re.compile(r"\)\s+([A-Za-z_][^\s;()]*)")
in_routing = False
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith(("NETS", "SPECIALNETS")):
            in_routing = True
        elif line.startswith("END "):
            in_routing = False
        elif in_routing:
            placed_vias.update(after_point.findall(line))
placed_vias -= keywords
lost_vias = sorted(name for name in placed_vias if not layout.has_cell("VIA_" + name))
if lost_vias:
    fail(f"vias placed in the DEF but missing from the layout: {' '.join(lost_vias)}")
print(f"gds: {len(placed_vias)} via definitions placed in the DEF, all found")

# cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# top cell and below only
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)

# The PDK's SRAM macros are abstracts with no layout, so the names in --empty
# may stay empty cells. Any other empty cell is an error.
missing = []
for cell in output.each_cell():
    if cell.is_empty():
        if cell.name in args.empty:
            print(f"gds: warning: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {' '.join(sorted(missing))}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
unchecked = args.out + ".unchecked"
output.write(unchecked, save)

# vias in the written GDS
# Cell layouts carry V1 shapes of their own, so only the via cells of the DEF
# are counted.
written = db.Layout()
written.read(unchecked)
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
counts = dict.fromkeys(cut_layers, 0)
for name, number in cut_layers.items():
    index = written.find_layer(number, 0)
    if index is None:
        continue
    shapes = written.top_cell().begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    while not shapes.at_end():
        counts[name] += 1
        shapes.next()
print("gds: via cuts " + " ".join(f"{name} {count}" for name, count in counts.items()))
if not any(counts.values()):
    os.remove(unchecked)
    fail(f"{args.out} has no via cuts")
os.replace(unchecked, args.out)
print(f"gds: wrote {args.out}")
