#!/usr/bin/env python3
# Spare cell plan

import argparse
import bisect
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import wire_boxes  # noqa: E402

# Cells of every group, in placement order
GROUP = ["SDFHx1", "SDFHx1", "ICGx4", "AOI22x1", "OAI22x1", "XNOR2x1", "AO22x1", "NAND2x2", "NOR2x2",
         "NAND2x1", "NOR2x1", "BUFx2", "INVx1", "TIEHIx1", "TIELOx1"]
FLAVOUR = "_ASAP7_75t_L"
SEQUENTIAL = {"SDFHx1", "ICGx4"}
TIES = {"TIEHIx1": "tiehi", "TIELOx1": "tielo"}
FILLERS = [("FILLER" + FLAVOUR, 2), ("FILLERxp5" + FLAVOUR, 1)]
SEARCH_UM = [4.0, 6.0, 8.0, 10.0, 12.0]
LIMIT_UM = 20.0


def fail(message):
    print(f"plan: FAIL, {message}", flush=True)
    sys.exit(1)


def read_groups(path):
    groups = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("group") or not line.strip():
                continue
            name, x, y, region = line.rstrip("\n").split("\t")
            groups.append((name, region, float(x), float(y)))
    if not groups:
        fail(f"{path} lists no group")
    return groups


def slice_boxes(block, path):
    # One box per slice column, over every register that the column holds
    columns = collections.defaultdict(list)
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "instance" or len(fields) < 7:
                continue
            inst = block.findInst(fields[0])
            if inst is None:
                fail(f"slice register {fields[0]} is not in the database")
            columns[fields[4]].append(inst.getBBox())
    if not columns:
        fail(f"{path} lists no slice register")
    return [(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
             max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)) for boxes in columns.values()]


def rows_of(box, height, origin):
    # Row bottoms that a box reaches
    first = (box[1] - origin) // height
    last = (box[3] - 1 - origin) // height
    return [origin + index * height for index in range(first, last + 1)]


def overlaps(box, x0, y0, x1, y1):
    return box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]


def main():
    parser = argparse.ArgumentParser(description="Place spare groups on fill runs of the start database")
    parser.add_argument("database")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--avoid", help="sites that an earlier round's router markers touched")
    args = parser.parse_args()

    # Read the start database
    for path in (args.database, args.groups, args.slices):
        if not os.path.exists(path):
            fail(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    groups = read_groups(args.groups)
    masters = {}
    for name in set(GROUP) | {f[0][:-len(FLAVOUR)] for f in FILLERS}:
        master = db.findMaster(name + FLAVOUR)
        if master is None:
            fail(f"no master {name}{FLAVOUR}")
        masters[name] = master
    site = block.getRows()[0].getSite().getWidth()
    half_row = block.getRows()[0].getSite().getHeight() // 2
    print(f"plan: {len(groups)} groups, site {site} dbu, {unit} dbu per um", flush=True)

    # Keep-outs: macro halos and slice columns
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box, halo = inst.getBBox(), inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            keepouts.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    halos = len(keepouts)
    keepouts += slice_boxes(block, args.slices)
    print(f"plan: {halos} macro halos and {len(keepouts) - halos} slice columns kept out", flush=True)

    # Wires on M1 and V1 over fill, which a spare's pins would touch
    covered = collections.defaultdict(list)
    spacing = db.getTech().findLayer("M1").getSpacing()
    m2_shapes = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer, x0, y0, x1, y1 in wire_boxes(odb, net.getWire()):
            layer = layer.getName()
            if layer in ("M1", "V1"):
                covered[layer].append((x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing))
            elif layer == "M2":
                m2_shapes.append((x0, y0, x1, y1))

    # M2 tracks and what start wires take of them
    # A pin is reached through V1 and M2 over it, so each input pin needs a track that no start
    # wire uses within the access reach on both sides.
    grid = block.findTrackGrid(db.getTech().findLayer("M2"))
    tracks = sorted(grid.getGridY())
    taken = collections.defaultdict(list)
    for x0, y0, x1, y1 in m2_shapes:
        for y in tracks[bisect.bisect_left(tracks, y0):bisect.bisect_right(tracks, y1)]:
            taken[y].append((x0, x1))
    for y in taken:
        taken[y].sort()
    reach = 2 * db.getTech().findLayer("M2").getPitch()

    def free_tracks(x, y0, y1):
        found = set()
        for y in tracks[bisect.bisect_left(tracks, y0):bisect.bisect_right(tracks, y1)]:
            spans = taken.get(y, [])
            index = bisect.bisect_left(spans, (x + reach + 1,))
            if not any(a < x + reach and x - reach < b for a, b in spans[max(0, index - 40):index]):
                found.add(y)
        return found

    pin_boxes = {}
    for name, master in masters.items():
        pins = []
        for mterm in master.getMTerms():
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for mpin in mterm.getMPins()
                     for box in mpin.getGeometry() if box.getTechLayer() and box.getTechLayer().getName() == "M1"]
            pins.append(boxes)
        pin_boxes[name] = pins

    # M2 shapes of each master, which must keep clear of the start wires
    m2_spacing = db.getTech().findLayer("M2").getSpacing()
    m2_half = db.getTech().findLayer("M2").getWidth() // 2
    m2_boxes = {}
    for name, master in masters.items():
        boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in master.getObstructions()
                 if b.getTechLayer() and b.getTechLayer().getName() == "M2"]
        boxes += [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for mterm in master.getMTerms() for mpin in mterm.getMPins()
                  for b in mpin.getGeometry() if b.getTechLayer() and b.getTechLayer().getName() == "M2"]
        m2_boxes[name] = boxes

    def m2_clear(cell, x0, y, orient):
        height = masters[cell].getHeight()
        for bx0, by0, bx1, by1 in m2_boxes[cell]:
            if orient == "MX":
                by0, by1 = height - by1, height - by0
            ax0, ax1 = x0 + bx0 - m2_spacing, x0 + bx1 + m2_spacing
            ay0, ay1 = y + by0 - m2_spacing - m2_half + 1, y + by1 + m2_spacing + m2_half - 1
            for track in tracks[bisect.bisect_left(tracks, ay0):bisect.bisect_right(tracks, ay1)]:
                spans = taken.get(track, [])
                index = bisect.bisect_left(spans, (ax1 + 1,))
                if any(a < ax1 and ax0 < b for a, b in spans[max(0, index - 40):index]):
                    return False
        return True

    def access(cell, x0, y, orient):
        # Fewest free tracks over any input pin of the cell at this place
        height = masters[cell].getHeight()
        fewest = 99
        for boxes in pin_boxes[cell]:
            found = set()
            for bx0, by0, bx1, by1 in boxes:
                if orient == "MX":
                    by0, by1 = height - by1, height - by0
                found |= free_tracks(x0 + (bx0 + bx1) // 2, y + by0, y + by1)
            fewest = min(fewest, len(found))
        return fewest
    low_wires = collections.defaultdict(list)
    row_height = block.getRows()[0].getSite().getHeight()
    for boxes in covered.values():
        for box in boxes:
            for y in rows_of(box, row_height, block.getCoreArea().yMin()):
                low_wires[y].append(box)
    print(f"plan: {sum(len(b) for b in covered.values())} M1 and V1 wire shapes kept clear, {len(m2_shapes)} M2 shapes on {len(tracks)} tracks", flush=True)

    # Fill runs: contiguous fill cells in a row, cut at every keep-out and low wire
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows[box.yMin()] = (row.getOrient(), box)
    by_row = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        x, y = inst.getLocation()
        by_row[y].append((x, x + master.getWidth(), inst.getName() if master.getType() == "CORE_SPACER" else None))
    runs = []
    for y, cells in by_row.items():
        if y not in rows:
            continue
        height = rows[y][1].yMax() - y
        cells.sort()
        current = []
        for x0, x1, fill in cells + [(None, None, None)]:
            usable = fill is not None and not any(overlaps(k, x0, y, x1, y + height) for k in keepouts) \
                and not any(overlaps(w, x0, y, x1, y + height) for w in low_wires[y])
            if usable and current and current[-1][1] == x0:
                current.append((x0, x1, fill))
                continue
            if current:
                runs.append({"y": y, "fill": current, "used": []})
            current = [(x0, x1, fill)] if usable else []
    print(f"plan: {len(runs)} fill runs outside the keep-outs", flush=True)

    # Sites where an earlier round left router markers
    avoided = collections.defaultdict(list)
    if args.avoid and os.path.exists(args.avoid):
        with open(args.avoid) as file:
            for line in file:
                y, x0, x1 = (int(v) for v in line.split("\t")[:3])
                avoided[y].append((x0, x1))
    print(f"plan: {sum(len(v) for v in avoided.values())} sites avoided after router markers", flush=True)

    # Place each group's cells, largest first, on the free fill nearest its target
    plan = []
    spans = collections.defaultdict(list)
    offsets = {}
    for group, region, tx, ty in groups:
        target = (tx * unit, ty * unit)
        counts = collections.Counter()
        for cell in sorted(GROUP, key=lambda c: -masters[c].getWidth()):
            width = masters[cell].getWidth()
            best = None
            for radius in SEARCH_UM:
                for run in runs:
                    cy = run["y"] + half_row
                    if abs(cy - target[1]) > radius * unit:
                        continue
                    start, end = run["fill"][0][0], run["fill"][-1][1]
                    for x0, _, _ in run["fill"]:
                        x1 = x0 + width
                        if x1 > end or any(u0 < x1 and x0 < u1 for u0, u1 in run["used"] + avoided[run["y"]]):
                            continue
                        aligned = any(f1 == x1 for _, f1, _ in run["fill"]) or x1 == end
                        distance = math.hypot((x0 + x1) / 2 - target[0], cy - target[1])
                        score = distance + (0 if aligned else 2.0 * unit)
                        if distance > radius * unit or (best is not None and score >= best[0]):
                            continue
                        reachable = access(cell, x0, run["y"], rows[run["y"]][0])
                        if reachable < 2 or not m2_clear(cell, x0, run["y"], rows[run["y"]][0]):
                            continue
                        best = (score, distance, run, x0, x1)
                if best:
                    break
            if best is None:
                fail(f"group {group}: no free fill for {cell} within {SEARCH_UM[-1]} um of ({tx}, {ty})")
            _, distance, run, x0, x1 = best
            run["used"].append((x0, x1))
            offsets[group] = max(offsets.get(group, 0.0), distance / unit)
            if cell in TIES:
                name = f"spare_{group}_{TIES[cell]}"
            else:
                name = f"spare_{group}_{cell.lower()}_{counts[cell]}"
                counts[cell] += 1
            orient = rows[run["y"]][0]
            plan.append(("cell", group, name, cell + FLAVOUR, x0, run["y"], orient))
            spans[id(run)].append((x0, x1, group))

    # Remove the fill under each spare and fill what is left over
    removed = 0
    added = 0
    for run in runs:
        if not run["used"]:
            continue
        used = sorted(run["used"])
        taken = [(f0, f1, name) for f0, f1, name in run["fill"] if any(u0 < f1 and f0 < u1 for u0, u1 in used)]
        for f0, f1, name in taken:
            plan.append(("remove", "", name, "", f0, run["y"], ""))
            removed += 1
        for f0, f1, _ in taken:
            position = f0
            while position < f1:
                inside = next(((u0, u1) for u0, u1 in used if u0 <= position < u1), None)
                if inside:
                    position = inside[1]
                    continue
                gap_end = min([f1] + [u0 for u0, _ in used if u0 > position])
                for master, sites in FILLERS:
                    if gap_end - position >= sites * site:
                        owner = min(spans[id(run)], key=lambda s: abs(s[0] - position))[2]
                        plan.append(("fill", owner, "", master, position, run["y"], rows[run["y"]][0]))
                        position += sites * site
                        added += 1
                        break
                else:
                    fail(f"a gap of {gap_end - position} dbu at ({position}, {run['y']}) fits no filler")
    numbered = collections.Counter()
    for index, entry in enumerate(plan):
        if entry[0] == "fill":
            plan[index] = ("fill", entry[1], f"spare_{entry[1]}_fill_{numbered[entry[1]]}") + entry[3:]
            numbered[entry[1]] += 1

    # Check that spares and new fill exactly cover the removed fill
    removed_length = sum(f1 - f0 for run in runs for f0, f1, name in run["fill"]
                         if any(u0 < f1 and f0 < u1 for u0, u1 in run["used"]))
    cell_length = sum(masters[e[3][:-len(FLAVOUR)]].getWidth() for e in plan if e[0] == "cell")
    fill_length = sum(dict(FILLERS)[e[3]] * site for e in plan if e[0] == "fill")
    if removed_length != cell_length + fill_length:
        fail(f"removed fill of {removed_length} dbu against {cell_length} of spares and {fill_length} of new fill")

    # Worst distance from any site centre to the nearest spare of each type
    import numpy
    points = []
    for orient, box in rows.values():
        xs = numpy.arange(box.xMin() + site / 2, box.xMax(), site)
        points.append(numpy.column_stack([xs, numpy.full(len(xs), (box.yMin() + box.yMax()) / 2)]))
    points = numpy.concatenate(points)
    centres = collections.defaultdict(list)
    for entry in plan:
        if entry[0] == "cell":
            width = masters[entry[3][:-len(FLAVOUR)]].getWidth()
            centres[entry[3]].append((entry[4] + width / 2, entry[5] + half_row))
    lines = [f"Spare plan on {args.database}", "",
             f"{len(groups)} groups ({', '.join(f'{n} in the {r}' for r, n in sorted(collections.Counter(g[1] for g in groups).items()))}), "
             f"{sum(1 for e in plan if e[0] == 'cell')} spare and tie cells, {added} new fillers, {removed} fillers removed",
             f"worst distance of a spare from its group's target: {max(offsets.values()):.2f} um",
             "groups with a spare beyond the first search radius of "
             f"{SEARCH_UM[0]:.0f} um: {', '.join(f'{g} {d:.2f} um' for g, d in offsets.items() if d > SEARCH_UM[0]) or 'none'}", "",
             f"{'cell type':<24} {'cells':>5} {'worst um':>9}  at site (um)"]
    worst_all = 0.0
    for master in sorted(centres):
        array = numpy.array(centres[master])
        best = numpy.full(len(points), numpy.inf)
        for cx, cy in array:
            best = numpy.minimum(best, numpy.hypot(points[:, 0] - cx, points[:, 1] - cy))
        index = int(best.argmax())
        worst = best[index] / unit
        worst_all = max(worst_all, worst)
        lines.append(f"{master:<24} {len(array):>5} {worst:9.2f}  ({points[index, 0] / unit:.3f}, {points[index, 1] / unit:.3f})")
        print(f"FIGURE spare_distance master={master} cells={len(array)} worst_um={worst:.2f}", flush=True)
    lines.append("")
    lines.append(f"{len(points)} sites measured, limit {LIMIT_UM:.1f} um, worst {worst_all:.2f} um")

    # Write the plan and the report
    os.makedirs(os.path.dirname(args.plan) or ".", exist_ok=True)
    with open(args.plan, "w") as file:
        file.write("# Generated by spare/plan.py from the start database and spare/groups.tsv\n")
        file.write("action\tgroup\tname\tmaster\tx\ty\torient\n")
        for entry in plan:
            file.write("\t".join(str(v) for v in entry) + "\n")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if worst_all > LIMIT_UM:
        fail(f"a site lies {worst_all:.2f} um from the nearest spare of its type, over {LIMIT_UM} um")
    print(f"plan: PASS, {len(plan)} entries in {args.plan}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
