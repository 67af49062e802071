# Abstract of lugano_mig against its GDS

import argparse
import fnmatch
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
args = parser.parse_args()

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name:<16} {detail}")
    if not ok:
        failures += 1


def give_up(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


# Edges of the plan, first match wins
edge_rules = [
    (["core_clk", "core_rst_n", "scan_clk", "m2s_*", "s2m_*"], "south"),
    (["near_*"], "north"),
    (["far_*"], "east"),
    (["scan_*"], "west"),
]
supply_layers = {"M8", "M9"}

# LEF
try:
    with open(args.lef) as stream:
        lef_text = stream.read()
except OSError as error:
    give_up(f"cannot read {args.lef}: {error}")

macro = re.search(r"^MACRO\s+(\S+)", lef_text, re.M)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_text, re.M)
if not macro or not size:
    give_up(f"{args.lef} has no MACRO with a SIZE")
macro_name = macro.group(1)
lef_width, lef_height = float(size.group(1)), float(size.group(2))

lef_pins = {}
lef_use = {}
obstructions = {}
section = None
layer = None
pin = None
for line in lef_text.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        section, pin, layer = "pin", words[1], None
        lef_pins[pin] = []
        lef_use[pin] = "SIGNAL"
    elif words[0] == "OBS":
        section, layer = "obs", None
    elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
        section = None
    elif words[0] == "END" and section == "obs" and len(words) == 1:
        section = None
    elif words[0] == "USE" and section == "pin":
        lef_use[pin] = words[1].rstrip(";")
    elif words[0] == "LAYER" and section:
        layer = words[1]
    elif words[0] == "RECT" and section and layer:
        try:
            box = tuple(round(float(value), 3) for value in words[1:5])
        except ValueError:
            give_up(f"cannot read the line '{line.strip()}' of {args.lef}")
        if len(box) != 4:
            give_up(f"cannot read the line '{line.strip()}' of {args.lef}")
        if section == "pin":
            lef_pins[pin].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
if not lef_pins:
    give_up(f"{args.lef} has no pins")

# layer map of the stream-out
try:
    with open(args.tech) as stream:
        tech_text = stream.read()
except OSError as error:
    give_up(f"cannot read {args.tech}: {error}")
layer_map = {}
lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", tech_text, re.S)
if not lefdef:
    give_up(f"{args.tech} has no LEF/DEF layer map")
for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)):
    layer_map[name] = (int(number), int(datatype))
for needed in ["DIEAREA"] + [f"M{index}{suffix}" for index in range(1, 10) for suffix in ("", ".PIN", ".LABEL")]:
    if needed not in layer_map:
        give_up(f"the layer map of {args.tech} has no {needed}")

# GDS
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    give_up(f"cannot read {args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
result(tops == [macro_name], "top_cell", f"GDS top cells {tops}, LEF macro {macro_name}")
if not layout.has_cell(macro_name):
    give_up(f"no cell {macro_name} in {args.gds}")
top = layout.cell(macro_name)
um = layout.dbu


def index_of(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


def um_box(box):
    return (round(box.left * um, 3), round(box.bottom * um, 3), round(box.right * um, 3), round(box.top * um, 3))


# die
outline = index_of("DIEAREA")
die = db.Box()
if outline is not None:
    for shape in top.shapes(outline).each():
        die += shape.bbox()
if die.empty():
    give_up(f"{args.gds} has no die outline on DIEAREA {layer_map['DIEAREA']}")
die_um = um_box(die)
result(die_um == (0.0, 0.0, round(lef_width, 3), round(lef_height, 3)), "die",
       f"GDS {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um at ({die_um[0]}, {die_um[1]}), "
       f"LEF SIZE {lef_width:.3f} x {lef_height:.3f} um")

# GDS pins
# A signal pin shape belongs to the label that it holds. The stream-out
# labels a supply pin once per layer, so its other straps are named by what
# they connect to through the V8 cuts.
supply_net_of = None


def supply_net(layer, box):
    global supply_net_of
    if supply_net_of is None:
        extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        layers = {}
        for name in sorted(supply_layers) + ["V8"]:
            number, datatype = layer_map[name]
            layers[name] = extraction.make_layer(layout.layer(number, datatype), name)
        for name in sorted(supply_layers):
            number, datatype = layer_map[name + ".LABEL"]
            labels = extraction.make_text_layer(layout.layer(number, datatype), name + "_label")
            extraction.connect(layers[name])
            extraction.connect(layers[name], labels)
            extraction.connect(layers[name], layers["V8"])
        extraction.extract_netlist()
        supply_net_of = (extraction, layers)
    extraction, layers = supply_net_of
    net = extraction.probe_net(layers[layer], box.center())
    return net.expanded_name() if net is not None else None


gds_pins = {}
unlabelled = 0
for index in range(1, 10):
    name = f"M{index}"
    pin_layer, label_layer = index_of(name + ".PIN"), index_of(name + ".LABEL")
    if pin_layer is None:
        continue
    labels = []
    if label_layer is not None:
        labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(label_layer).each() if shape.is_text()]
    for shape in top.shapes(pin_layer).each():
        box = shape.bbox()
        owners = {text for text, point in labels if box.contains(point)}
        owner = owners.pop() if len(owners) == 1 else None
        if owner is None and name in supply_layers:
            owner = supply_net(name, box)
        if owner is None:
            unlabelled += 1
            continue
        gds_pins.setdefault(owner, []).append((name, um_box(box)))
result(unlabelled == 0, "pin_labels", f"{unlabelled} GDS pin shapes that no label names")

# pins present on the same layers and places
missing = sorted(set(lef_pins) - set(gds_pins))
extra = sorted(set(gds_pins) - set(lef_pins))
result(not missing and not extra, "pin_names",
       f"{len(lef_pins)} LEF pins, {len(gds_pins)} GDS pins, missing from the GDS {missing[:5]}, "
       f"missing from the LEF {extra[:5]}")
differing = [name for name in lef_pins if name in gds_pins and sorted(lef_pins[name]) != sorted(gds_pins[name])]
result(not differing, "pin_shapes", f"{len(differing)} pins with other layers or rectangles in the GDS {differing[:5]}")

# signal pins on their edges
off_edge = []
signal_layers = set()
for name, shapes in lef_pins.items():
    if lef_use[name] in ("POWER", "GROUND"):
        continue
    rule = next((edge for patterns, edge in edge_rules if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    for layer, (left, bottom, right, top_y) in shapes:
        signal_layers.add(layer)
        touches = {
            "south": bottom == die_um[1],
            "north": top_y == die_um[3],
            "west": left == die_um[0],
            "east": right == die_um[2],
        }
        if rule is None or not touches[rule]:
            off_edge.append(f"{name} ({layer} {left}, {bottom}) not on the {rule or 'planned'} edge")
signal_count = sum(1 for name in lef_pins if lef_use[name] not in ("POWER", "GROUND"))
result(not off_edge, "pin_edges", f"{signal_count} signal pins on {sorted(signal_layers)}, {len(off_edge)} off their edge "
       f"{off_edge[:3]}")

# supply pins
supplies = {name: shapes for name, shapes in lef_pins.items() if lef_use[name] in ("POWER", "GROUND")}
problems = []
for use in ("POWER", "GROUND"):
    if not any(lef_use[name] == use for name in supplies):
        problems.append(f"no {use} pin")
for name, shapes in supplies.items():
    layers = {layer for layer, _ in shapes}
    if layers != supply_layers:
        problems.append(f"{name} on {sorted(layers)}")
    for layer, (left, bottom, right, top_y) in shapes:
        if left < die_um[0] or bottom < die_um[1] or right > die_um[2] or top_y > die_um[3]:
            problems.append(f"{name} {layer} strap outside the die")
result(not problems, "supply_pins",
       ", ".join(f"{name} {len(shapes)} straps" for name, shapes in sorted(supplies.items())) + f" {problems[:4]}")

# obstructions
# Every layer that the GDS draws on must be obstructed over the whole die,
# except the supply layers, which the abstract leaves open. That holds only
# while the GDS has nothing on them beyond the supply pins.
whole_die = (0.0, 0.0, die_um[2], die_um[3])
covered = []
open_layers = []
problems = []
for index in range(1, 10):
    layer = f"M{index}"
    drawn_index = index_of(layer)
    if layer in supply_layers:
        open_layers.append(layer)
        if layer in obstructions:
            problems.append(f"{layer} obstructed in the LEF")
        pins = db.Region(top.begin_shapes_rec(index_of(layer + ".PIN"))) if index_of(layer + ".PIN") is not None else db.Region()
        drawn = db.Region(top.begin_shapes_rec(drawn_index)) if drawn_index is not None else db.Region()
        outside = drawn - pins
        if not outside.is_empty():
            problems.append(f"{layer} drawn outside the supply pins within {um_box(outside.bbox())}")
    elif drawn_index is not None and not top.begin_shapes_rec(drawn_index).at_end():
        if whole_die in obstructions.get(layer, []):
            covered.append(layer)
        else:
            problems.append(f"{layer} drawn in the GDS but not obstructed over the whole die")
result(not problems, "obstructions", f"whole die on {covered}, {open_layers} open but for the supply pins {problems[:4]}")

if failures:
    print(f"check_lef: {failures} checks failed")
    sys.exit(1)
print("check_lef: the abstract agrees with the GDS")
