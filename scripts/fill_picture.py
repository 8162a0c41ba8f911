#!/usr/bin/env python3
# ============================================================================
# fill_picture.py : picture of one metal layer and its fill in a GDS window
# ============================================================================

"""Renders a window of a GDS with KLayout, one metal layer's drawing in
blue and its fill (datatype 22) in grey, flat through the hierarchy.

    $PYTHON_EXE scripts/fill_picture.py --gds GDS --layer 30 \\
        --box X Y WIDTH --out runs/NAME.png

The window is WIDTH um wide and 0.6 WIDTH high, from its lower left
corner X, Y. The picture is 900 x 540 pixels.
"""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number of the metal")
    parser.add_argument("--box", type=float, nargs=3, metavar=("X", "Y", "WIDTH"), required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if not args.gds.is_file():
        print(f"fill_picture: FAIL no GDS {args.gds}")
        return 1

    view = lay.LayoutView()
    view.load_layout(str(args.gds), 0)
    view.max_hier()
    view.clear_layers()
    for datatype, color in ((0, 0x2050E0), (22, 0xB0B0B0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{args.layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    x, y, width = args.box
    view.zoom_box(db.DBox(x, y, x + width, y + 0.6 * width))
    view.save_image(str(args.out), 900, 540)
    if not args.out.is_file():
        print(f"fill_picture: FAIL no picture written to {args.out}")
        return 1
    print(f"fill_picture: layer {args.layer} of {args.gds.name}, window ({x}, {y}) "
          f"{width} x {0.6 * width:g} um, to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
