"""Picture of a GDS with the kit's layer colours."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--height", type=int, default=500)
    parser.add_argument("--show", nargs="+", required=True,
                        help="names of the layers drawn, such as 'M4 drawing'")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Only the routing layers are drawn, since the cell layers and the supply
    # straps on M8 and M9 hide everything else at this scale.
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        match = re.match(r"\s*\d+\s*/\s*\d+\s+(.*\S)", node.name or "")
        node.visible = bool(match) and match.group(1) in args.show
        shown += node.visible
        iterator.next()
    if shown == 0:
        sys.exit("gds_picture: no layer is left to show")

    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"gds_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
