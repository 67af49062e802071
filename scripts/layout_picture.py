"""Layout picture of the block: cells coloured by unit, SRAMs in grey."""
import collections
import sys

import klayout.db as kdb
import klayout.lay as klay

PALETTE = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa6761d,
           0xf781bf, 0x999999, 0x66c2a5, 0xfc8d62, 0x8da0cb, 0xe78ac3,
           0xa6d854, 0xffd92f, 0x1b9e77, 0x000000]


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return "other"


def main(geometry_path, picture_path, width, height):
    die = None
    macros = []
    keepouts = []
    cells = collections.defaultdict(list)
    with open(geometry_path) as geometry:
        for line in geometry:
            fields = line.split()
            box = tuple(float(value) for value in fields[1:5])
            if fields[0] == "die":
                die = box
            elif fields[0] == "macro":
                macros.append(box)
            elif fields[0] == "cell":
                cells[unit_of(fields[5])].append(box)
            elif fields[0] == "blockage" and fields[5] == "0":
                keepouts.append(box)
    if die is None:
        sys.exit("no die area in " + geometry_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lugano_mig")
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # one layer per unit, largest first
    styles = []
    units = sorted(cells, key=lambda unit: -len(cells[unit]))
    for index, unit in enumerate(units):
        layer = layout.layer(100 + index, 0)
        for box in cells[unit]:
            top.shapes(layer).insert(kdb.DBox(*box))
        styles.append((layer, PALETTE[index % len(PALETTE)], 0, 1))
    macro_layer = layout.layer(1, 0)
    for box in macros:
        top.shapes(macro_layer).insert(kdb.DBox(*box))
    styles.append((macro_layer, 0x404040, 0, 2))
    keepout_layer = layout.layer(2, 0)
    for box in keepouts:
        top.shapes(keepout_layer).insert(kdb.DBox(*box))
    styles.append((keepout_layer, 0x000000, 9, 2))
    die_layer = layout.layer(3, 0)
    top.shapes(die_layer).insert(kdb.DBox(*die))
    styles.append((die_layer, 0x000000, 1, 2))

    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, color, dither, line_width in styles:
        node = klay.LayerPropertiesNode()
        node.source = "%d/0" % layout.get_info(layer).layer
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.save_image(picture_path, width, height)
    for index, unit in enumerate(units):
        print("#%06x %s %d" % (PALETTE[index % len(PALETTE)], unit, len(cells[unit])))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
