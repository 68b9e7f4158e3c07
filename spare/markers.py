#!/usr/bin/env python3
# Router markers that the spares add

import argparse
import os
import re
import sys


def fail(message):
    print(f"markers: FAIL, {message}", flush=True)
    sys.exit(1)


def read(path):
    # Markers by type, layer and box, each with the names in its sources
    if not os.path.exists(path):
        fail(f"missing {path}")
    markers = {}
    with open(path) as file:
        text = file.read()
    if not text.startswith("window "):
        fail(f"{path} is not a route check report")
    for entry in text.split("violation type:")[1:]:
        kind = entry.splitlines()[0].strip()
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if not found:
            fail(f"a marker of {path} has no box")
        key = (kind, found.group(5)) + tuple(round(float(v), 3) for v in found.groups()[:4])
        markers[key] = (re.findall(r"(?:net|inst):(spare_g\d+)_", entry), "inst:spare_" in entry)
    return markers


def main():
    parser = argparse.ArgumentParser(description="Compare the route check of the spares with the start's, and avoid the sites of spares beside new markers")
    parser.add_argument("database", help="placed database with the spares")
    parser.add_argument("--report", required=True)
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--avoid", required=True)
    parser.add_argument("--blocks", required=True, help="router blockages for the next round")
    args = parser.parse_args()

    # Markers that the start database does not have
    new = {key: groups for key, groups in read(args.report).items() if key not in read(args.baseline)}
    print(f"markers: {len(new)} new markers around the spares", flush=True)
    for key in sorted(new)[:20]:
        print(f"  {key[0]} on {key[1]} at ({key[2]}, {key[3]}) - ({key[4]}, {key[5]})", flush=True)
    if not new:
        sys.exit(0)

    # Every new marker moves the spare beside it in the next round, and one between a tie wire
    # and a start wire also blocks that spot for the tie wires
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    reach = 0.3 * unit
    spares = [inst for inst in block.getInsts()
              if inst.getName().startswith("spare_") and "_fill_" not in inst.getName()]
    avoid = set()
    blocks = []
    for key, (groups, on_cell) in new.items():
        x0, y0, x1, y1 = (v * unit for v in key[2:])
        if not on_cell and key[1] != "M1":
            grow = 0.054 * unit
            blocks.append((key[1], int(x0 - grow), int(y0 - grow), int(x1 + grow), int(y1 + grow)))
        box = (x0 - reach, y0 - reach, x1 + reach, y1 + reach)
        near = [inst for inst in spares if inst.getBBox().xMin() < box[2] and box[0] < inst.getBBox().xMax()
                and inst.getBBox().yMin() < box[3] and box[1] < inst.getBBox().yMax()]
        if not near and groups:
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            members = [inst for inst in spares if inst.getName().startswith(groups[0] + "_")]
            near = sorted(members, key=lambda i: abs((i.getBBox().xMin() + i.getBBox().xMax()) / 2 - centre[0]) +
                          abs((i.getBBox().yMin() + i.getBBox().yMax()) / 2 - centre[1]))[:1]
        if not near:
            fail(f"no spare lies near the new marker {key}")
        for inst in near:
            bbox = inst.getBBox()
            avoid.add((bbox.yMin(), bbox.xMin(), bbox.xMax(), inst.getName()))

    # Append the sites and blockages for the next round
    with open(args.avoid, "a") as file:
        for y, x0, x1, name in sorted(avoid):
            file.write(f"{y}\t{x0}\t{x1}\t{name}\n")
    with open(args.blocks, "a") as file:
        for layer, x0, y0, x1, y1 in blocks:
            file.write(f"{layer}\t{x0}\t{y0}\t{x1}\t{y1}\n")
    print(f"markers: {len(avoid)} spare sites added to {args.avoid}, {len(blocks)} blockages to {args.blocks}", flush=True)
    sys.exit(3)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
