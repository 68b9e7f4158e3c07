#!/usr/bin/env python3
# Spare cell figures

import argparse
import collections
import os
import re
import sys
import time

# Import the spare plan without leaving bytecode in its frozen folder
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "spare"))
from plan import FLAVOUR, GROUP, LIMIT_UM, TIES, read_groups  # noqa: E402

SPARE = re.compile(r"^spare_(g\d\d)_(.+)$")
NUMBERED = re.compile(r"^([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"spares: FAIL, {message}", flush=True)
    sys.exit(1)


def label(cell):
    return cell[:-len("x1")] if cell in TIES else cell


def site_centres(block, numpy):
    # Take the centre of every site of every row
    points = []
    for row in block.getRows():
        box = row.getBBox()
        width = row.getSite().getWidth()
        xs = numpy.arange(box.xMin() + width / 2, box.xMax(), width)
        points.append(numpy.column_stack([xs, numpy.full(len(xs), (box.yMin() + box.yMax()) / 2)]))
    return numpy.concatenate(points)


def worst_reach(points, centres, numpy):
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
    index = int(nearest.argmax())
    return nearest[index], points[index]


def use_of(inst, group, cell):
    # List why a spare counts as used, empty when it is still tied off
    reasons = []
    tie_nets = {f"spare_{group}_hi", f"spare_{group}_lo"}
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        # Count an open input as used, so that the reach never rests on a cell that an edit took apart
        if iterm.isInputSignal():
            if net is None:
                reasons.append(f"input {pin} open")
            elif net.getName() not in tie_nets:
                reasons.append(f"input {pin} on {net.getName()}")
        if not iterm.isOutputSignal() or net is None:
            continue
        loads = [load for load in net.getITerms() if load.isInputSignal()]
        ports = len(net.getBTerms())

        # A tie cell stays spare while it drives only its own tie net and its own group's spares
        if cell in TIES:
            own_net = f"spare_{group}_{TIES[cell][-2:]}"
            others = [load for load in loads if not load.getInst().getName().startswith(f"spare_{group}_")]
            if net.getName() != own_net:
                reasons.append(f"output {pin} on {net.getName()}")
            elif others or ports:
                reasons.append(f"output {pin} drives {len(others) + ports} loads outside group {group}")
        elif loads or ports:
            reasons.append(f"output {pin} on {net.getName()} drives {len(loads) + ports} loads")
    return reasons


def main(odb):
    arguments = sys.argv[1:]
    if arguments[:1] == ["--"]:
        arguments = arguments[1:]
    parser = argparse.ArgumentParser(description="Count used and left spare cells and the reach of the left ones.")
    parser.add_argument("database")
    parser.add_argument("--groups", default=os.path.normpath(os.path.join(HERE, "..", "spare", "groups.tsv")))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(arguments)
    start = time.time()

    # Read the database and the groups
    for path in (args.database, args.groups):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    groups = {name: region for name, region, _, _ in read_groups(args.groups)}
    print(f"spares: {len(groups)} groups in {args.groups}", flush=True)
    print(f"spares: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{args.database} holds no block")
    unit = block.getDbUnitsPerMicron()

    # Sort the spare cells by type
    cells = list(dict.fromkeys(GROUP))
    expected = collections.Counter(GROUP)
    found = {cell: [] for cell in cells}
    errors = []
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match is None:
            continue
        group, rest = match.groups()
        if rest.startswith("fill"):
            continue
        cell = inst.getMaster().getName()
        cell = cell[:-len(FLAVOUR)] if cell.endswith(FLAVOUR) else cell
        if cell not in found:
            errors.append(f"{inst.getName()} is a {inst.getMaster().getName()}, which no group holds")
            continue
        numbered = NUMBERED.match(rest)
        if cell in TIES:
            misnamed = rest != TIES[cell]
        else:
            misnamed = numbered is None or numbered.group(1) != cell.lower()
        if misnamed:
            errors.append(f"{inst.getName()} is named against its master {inst.getMaster().getName()}")
            continue
        if group not in groups:
            errors.append(f"{inst.getName()} belongs to group {group}, which {args.groups} does not list")
            continue
        found[cell].append((inst, group, use_of(inst, group, cell)))
    total = sum(len(v) for v in found.values())
    print(f"spares: {total} spare and tie cells found", flush=True)
    if not total:
        fail(f"no spares found in {args.database}")
    for cell in cells:
        if len(found[cell]) != expected[cell] * len(groups):
            errors.append(f"{len(found[cell])} {label(cell)} spares against {expected[cell] * len(groups)} placed by the plan")
    for message in errors:
        print(f"spares: error: {message}", flush=True)

    # Measure the reach of the spares left
    import numpy
    points = site_centres(block, numpy)
    print(f"spares: {len(points)} site centres in {len(block.getRows())} rows", flush=True)
    figures = []
    for cell in cells:
        left = [inst.getBBox() for inst, _, reasons in found[cell] if not reasons]
        used = len(found[cell]) - len(left)
        if left:
            centres = [((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2) for box in left]
            reach, site = worst_reach(points, centres, numpy)
            reach /= unit
            where = f"({site[0] / unit:.3f}, {site[1] / unit:.3f})"
        else:
            reach, where = None, ""
        figures.append((label(cell), len(found[cell]), used, len(left), reach, where))
        shown = f"{reach:.2f} um at {where}" if reach is not None else "none left"
        print(f"spares: {label(cell)}: {len(found[cell])} cells, {used} used, {len(left)} left, worst reach {shown}", flush=True)

    # Write the report
    in_use = [(inst.getName(), reasons) for cell in cells for inst, _, reasons in found[cell] if reasons]
    lines = ["Spare cell figures", "",
             f"database: {args.database}", f"groups: {args.groups} ({len(groups)} groups)",
             f"sites measured: {len(points)}, reach limit of the spare plan {LIMIT_UM:.1f} um", "",
             f"{'type':<8} {'cells':>5} {'used':>5} {'left':>5} {'worst um':>9}  at site (um)"]
    for name, count, used, left, reach, where in figures:
        lines.append(f"{name:<8} {count:>5} {used:>5} {left:>5} {f'{reach:.2f}' if reach is not None else 'none':>9}  {where}")
    lines += ["", f"Spares in use: {len(in_use)}"]
    lines += [f"  {name}: {', '.join(reasons)}" for name, reasons in in_use]
    over = [f[0] for f in figures if f[4] is not None and f[4] > LIMIT_UM]
    empty = [f[0] for f in figures if f[4] is None]
    lines.append(f"Types over the reach limit: {', '.join(over) or 'none'}")
    lines.append(f"Types with no spare left: {', '.join(empty) or 'none'}")
    lines += [f"Error: {message}" for message in errors]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"spares: report in {args.out}, {time.time() - start:.1f} s", flush=True)

    if errors:
        fail(f"{len(errors)} errors in the spare cells, first: {errors[0]}")
    measured = [f for f in figures if f[4] is not None]
    worst = f"{max(measured, key=lambda f: f[4])[4]:.2f} um ({max(measured, key=lambda f: f[4])[0]})" if measured else "none"
    print(f"spares: PASS, {total} spares in {len(groups)} groups, {len(in_use)} used, {total - len(in_use)} left, "
          f"worst reach {worst}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Rerun inside OpenROAD, whose Python has the database module
        try:
            os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    try:
        main(odb)
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
