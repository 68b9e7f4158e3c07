#!/usr/bin/env python3
# Slice register sites

import argparse
import collections
import math
import os
import sys

LIMIT_UM = 2.0
COLUMNS = ["instance", "role", "band", "lane", "x_um", "y_um", "orient"]


def finish(ok, message):
    print(f"check_slices: {'PASS' if ok else 'FAIL'}, {message}", flush=True)
    sys.exit(0 if ok else 1)


def default_database():
    build = os.environ.get("BUILD", "build/cre")
    final = f"{build}/final/cre_top.odb"
    return final if os.path.exists(final) else f"{build}/db/3_place.odb"


def read_sites(path):
    if not os.path.exists(path):
        finish(False, f"missing slice record {path}")
    sites = {}
    header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if fields == COLUMNS:
                header = True
                continue
            if not header or len(fields) != len(COLUMNS):
                finish(False, f"{path}:{number}: cannot parse '{text}'")
            try:
                x, y = float(fields[4]), float(fields[5])
            except ValueError:
                finish(False, f"{path}:{number}: bad coordinates '{text}'")
            if fields[0] in sites:
                finish(False, f"{path}:{number}: {fields[0]} is listed twice")
            role = fields[1].split("-")[0]
            sites[fields[0]] = (role, x, y)
    if not sites:
        finish(False, f"{path} lists no register bits")
    return sites


def main():
    parser = argparse.ArgumentParser(description="Compare every slice register bit with its scripted site.")
    build = os.environ.get("BUILD", "build/cre")
    parser.add_argument("database", nargs="?", default=default_database())
    parser.add_argument("--slices", default=f"{build}/slices.tsv")
    args = parser.parse_args()

    # Read the scripted sites and the database
    sites = read_sites(args.slices)
    print(f"check_slices: {len(sites)} scripted sites from {args.slices}", flush=True)
    if not os.path.exists(args.database):
        finish(False, f"missing database {args.database}")
    print(f"check_slices: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        finish(False, f"{args.database} holds no block")
    dbu = block.getDbUnitsPerMicron()

    # Measure each bit's distance from its site
    distances = []
    missing = []
    unplaced = []
    worst_by_role = collections.defaultdict(float)
    count_by_role = collections.Counter()
    for name, (role, x, y) in sites.items():
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        if not inst.isPlaced():
            unplaced.append(name)
            continue
        box = inst.getBBox()
        distance = math.hypot(box.xMin() / dbu - x, box.yMin() / dbu - y)
        distances.append((distance, name, box.xMin() / dbu, box.yMin() / dbu, x, y))
        worst_by_role[role] = max(worst_by_role[role], distance)
        count_by_role[role] += 1

    # Report by role, then the worst bits
    for role in sorted(count_by_role):
        print(f"  {role:8s} {count_by_role[role]:5d} bits, worst {worst_by_role[role]:7.3f} um")
    distances.sort(reverse=True)
    over = [entry for entry in distances if entry[0] > LIMIT_UM]
    moved = sum(1 for entry in distances if entry[0] > 0.0005)
    for distance, name, x, y, site_x, site_y in distances[:5]:
        if distance > 0.0005:
            print(f"  {distance:7.3f} um  {name} at ({x:.3f}, {y:.3f}), site ({site_x:.3f}, {site_y:.3f})")
    worst = distances[0][0] if distances else 0.0
    print(f"  worst distance {worst:.3f} um, {moved} bits moved, {len(over)} over {LIMIT_UM:g} um")
    if missing:
        print(f"  missing from the database: {len(missing)}, first {' '.join(missing[:5])}")
    if unplaced:
        print(f"  not placed: {len(unplaced)}, first {' '.join(unplaced[:5])}")
    ok = not over and not missing and not unplaced and len(distances) == len(sites)
    finish(ok, f"worst {worst:.3f} um, {len(over)} of {len(sites)} bits over {LIMIT_UM:g} um, "
               f"{len(missing)} missing, {len(unplaced)} unplaced")


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Rerun inside OpenROAD, whose Python has the database module
        try:
            os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            finish(False, f"cannot start openroad: {error}")
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        finish(False, f"{type(error).__name__}: {error}")
