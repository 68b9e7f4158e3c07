#!/usr/bin/env python3
# Planted active-layer fault

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from masks import LayerMapError, read_layer_map  # noqa: E402


def fail(message):
    print(f"masks_fault: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one small rectangle added on the active layer.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="cre_top")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="lower left corner in um, centre of the top cell by default")
    parser.add_argument("--size", type=float, default=0.2, help="edge in um")
    args = parser.parse_args()

    # Find the active layer in the platform's layer map
    try:
        names, _ = read_layer_map()
    except LayerMapError as error:
        fail(f"unreadable layer map, {error}")
    active = [key for key, name in names.items() if name.lower() == "active drawing"]
    if len(active) != 1:
        fail(f"the layer map names {len(active)} active drawing layers, not one")
    layer, datatype = active[0]
    print(f"masks_fault: active drawing is {layer}/{datatype}", flush=True)

    # Read the source
    if not os.path.isfile(args.source):
        fail(f"missing file {args.source}")
    print(f"masks_fault: reading {args.source}", flush=True)
    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.source} has no cell {args.top}")
    index = layout.layer(layer, datatype)

    # Place the rectangle where the active layer leaves part of it open
    box = top.dbbox()
    x, y = args.at if args.at else (box.center().x, box.center().y)
    rectangle = kdb.DBox(x, y, x + args.size, y + args.size)
    existing = kdb.Region(top.begin_shapes_rec_touching(index, rectangle.to_itype(layout.dbu)))
    if (kdb.Region(rectangle.to_itype(layout.dbu)) - existing).is_empty():
        fail(f"active already covers {rectangle}, so the copy would not differ, choose another --at")
    top.shapes(index).insert(rectangle)
    print(f"masks_fault: added {rectangle} um on {layer}/{datatype} in {args.top}", flush=True)

    # Write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    layout.write(args.target)
    print(f"masks_fault: wrote {args.target}", flush=True)


if __name__ == "__main__":
    main()
